set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(DEF)

# PICTURES
# The whole die, and where asked a window around one spot (AREA, in um).
save_image -width 1600 $::env(IMAGE)
if {[info exists ::env(AREA)]} {
    save_image -area $::env(AREA) -width 1600 [file rootname $::env(IMAGE)]_zoom.png
}
