{
 "top": "sar_slice",
 "files": [
  "rtl/common/clock_gate.v",
  "rtl/common/clock_mux.v",
  "rtl/common/header_code.v",
  "rtl/common/reset_sync.v",
  "rtl/common/sram_1p_256x32.v",
  "rtl/common/sram_2p_256x32.v",
  "rtl/common/sync_2ff.v",
  "rtl/port/cell_builder.v",
  "rtl/port/deskew_writer.v",
  "rtl/port/domain_start.v",
  "rtl/port/egress_reader.v",
  "rtl/port/gray_pointer.v",
  "rtl/port/ingress_buffer.v",
  "rtl/port/output_buffer.v",
  "rtl/port/pointer_sync.v",
  "rtl/port/port_regs.v",
  "rtl/port/sar_port.v",
  "rtl/slice/calendar.v",
  "rtl/slice/clock_reset.v",
  "rtl/slice/elastic_fifo.v",
  "rtl/slice/grid_timer.v",
  "rtl/slice/host_if.v",
  "rtl/slice/plane_health.v",
  "rtl/slice/plane_monitor.v",
  "rtl/slice/plane_rx.v",
  "rtl/slice/plane_tx.v",
  "rtl/slice/sar_slice.v",
  "rtl/slice/top_registers.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 7.142,
   "target_ns": 7.142
  },
  {
   "port": "axi_clk",
   "period_ns": 14.284,
   "target_ns": 14.284
  },
  {
   "port": "line_clk0",
   "period_ns": 12.5,
   "target_ns": 12.5
  },
  {
   "port": "line_clk1",
   "period_ns": 12.5,
   "target_ns": 12.5
  },
  {
   "port": "line_clk2",
   "period_ns": 12.5,
   "target_ns": 12.5
  },
  {
   "port": "line_clk3",
   "period_ns": 12.5,
   "target_ns": 12.5
  },
  {
   "port": "rx_clk_a",
   "period_ns": 7.142,
   "target_ns": 7.142
  },
  {
   "port": "rx_clk_b",
   "period_ns": 7.142,
   "target_ns": 7.142
  },
  {
   "port": "scan_clk",
   "period_ns": null,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_axi_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_line0_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_line1_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_line2_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_line3_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_rx_a_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_rx_b_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "sar_slice_tb",
  "files": [
   "tb/axi_host.sv",
   "tb/client_source.sv",
   "tb/client_sink.sv",
   "tb/plane_loop.sv",
   "tb/tx_check.sv",
   "tb/sar_slice_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=odu1",
   "+test=phase",
   "+test=swap",
   "+test=window",
   "+test=window_exit",
   "+test=resets",
   "+test=failover",
   "+test=errors",
   "+test=ready_reset",
   "+test=payload_marker",
   "+test=cut_beat"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/sar_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "sar_port"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/sar_slice/config.mk",
  "sdc": [
   "constraints/sar_slice.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_port_mbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "New development in the CMS ECAL Level-1 trigger system to meet the challenges of LHC Run 2"
  ]
 }
}