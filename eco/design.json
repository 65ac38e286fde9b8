{
 "top": "pienza_stw",
 "files": [
  "build/eco/source/rtl/actuator_loop.v",
  "build/eco/source/rtl/adc_capture.v",
  "build/eco/source/rtl/clock_gate.v",
  "build/eco/source/rtl/clock_mux.v",
  "build/eco/source/rtl/cordic_stage.v",
  "build/eco/source/rtl/correction_banks.v",
  "build/eco/source/rtl/dac_serializer.v",
  "build/eco/source/rtl/demodulator.v",
  "build/eco/source/rtl/head_channel.v",
  "build/eco/source/rtl/head_output.v",
  "build/eco/source/rtl/memory_bist.v",
  "build/eco/source/rtl/pad_in.v",
  "build/eco/source/rtl/pad_iovdd.v",
  "build/eco/source/rtl/pad_iovss.v",
  "build/eco/source/rtl/pad_out.v",
  "build/eco/source/rtl/pad_vdd.v",
  "build/eco/source/rtl/pad_vss.v",
  "build/eco/source/rtl/pienza_stw.v",
  "build/eco/source/rtl/register_file.v",
  "build/eco/source/rtl/reset_control.v",
  "build/eco/source/rtl/reset_mux.v",
  "build/eco/source/rtl/reset_sync.v",
  "build/eco/source/rtl/spi_slave.v",
  "build/eco/source/rtl/sram_512x32.v",
  "build/eco/source/rtl/sram_512x64.v",
  "build/eco/source/rtl/stw_core.v",
  "build/eco/source/rtl/sync_2ff.v",
  "build/eco/source/rtl/timebase.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.333,
   "target_ns": 8.333
  },
  {
   "port": "adc_clk",
   "period_ns": 16.667,
   "target_ns": 16.667
  },
  {
   "port": "spi_sclk",
   "period_ns": 50.0,
   "target_ns": 50.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "pienza_stw_tb",
  "files": [
   "build/eco/source/tb/stw_model_pkg.sv",
   "build/eco/source/tb/pienza_stw_tb.sv"
  ],
  "inc": [
   "build/eco/source/tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=resets",
   "+test=spi",
   "+test=tables",
   "+test=rates",
   "+test=lock",
   "+test=adc_phase",
   "+test=bist",
   "+test=windows",
   "+test=actuator",
   "+test=datapath"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/stw_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/pienza_stw_func.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
