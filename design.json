{
 "top": "pienza_stw",
 "files": [
  "rtl/actuator_loop.v",
  "rtl/adc_capture.v",
  "rtl/clock_gate.v",
  "rtl/clock_mux.v",
  "rtl/cordic_stage.v",
  "rtl/correction_banks.v",
  "rtl/dac_serializer.v",
  "rtl/demodulator.v",
  "rtl/head_channel.v",
  "rtl/head_output.v",
  "rtl/memory_bist.v",
  "rtl/pad_in.v",
  "rtl/pad_iovdd.v",
  "rtl/pad_iovss.v",
  "rtl/pad_out.v",
  "rtl/pad_vdd.v",
  "rtl/pad_vss.v",
  "rtl/pienza_stw.v",
  "rtl/register_file.v",
  "rtl/reset_control.v",
  "rtl/reset_mux.v",
  "rtl/reset_sync.v",
  "rtl/spi_slave.v",
  "rtl/sram_512x32.v",
  "rtl/sram_512x64.v",
  "rtl/stw_core.v",
  "rtl/sync_2ff.v",
  "rtl/timebase.v"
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
   "tb/stw_model_pkg.sv",
   "tb/pienza_stw_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=regression",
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
