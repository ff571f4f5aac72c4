{
 "top": "esc_codec",
 "files": [
  "rtl/esc_clock_gate.sv",
  "rtl/esc_codec.sv",
  "rtl/esc_dec_lane.sv",
  "rtl/esc_decode_array.sv",
  "rtl/esc_egress.sv",
  "rtl/esc_enc_lane.sv",
  "rtl/esc_encode_array.sv",
  "rtl/esc_fifo.sv",
  "rtl/esc_flags.sv",
  "rtl/esc_ingress.sv",
  "rtl/esc_input_port.sv",
  "rtl/esc_output_port.sv",
  "rtl/esc_packer.sv",
  "rtl/esc_reset_pipe.sv",
  "rtl/esc_segment_bank.sv",
  "rtl/esc_sram_128x64.sv",
  "rtl/esc_sram_256x64.sv",
  "rtl/esc_table_regs.sv",
  "rtl/esc_table_store.sv",
  "rtl/esc_unpacker.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.833,
   "target_ns": 0.833
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "esc_codec_tb",
  "files": [
   "tb/esc_codec_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases/lane_vectors.hex"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=backpressure +seed=2",
   "+test=config +seed=3",
   "+test=flags +seed=4",
   "+test=patterns +seed=5",
   "+test=reset_segment +seed=6",
   "+test=reset_config +seed=7",
   "+test=reset_frame +seed=8",
   "+test=reset_config +seed=12 +verilator+rand+reset+2",
   "+test=parity +seed=13",
   "+test=short_segment +seed=14",
   "+test=reset_hold +seed=15"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/esc_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/esc_codec/config.tcl",
  "sdc": [
   "constraints/g1200/esc_codec_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_enc_lane_rate",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
