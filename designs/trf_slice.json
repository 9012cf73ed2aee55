{
  "top": "trf_slice",
  "files": [
    "rtl/common/trf_pkg.sv",
    "rtl/common/trf_clock_gate.sv",
    "rtl/common/trf_reset_sync.sv",
    "rtl/common/trf_sram_128x64.sv",
    "rtl/common/trf_sram_256x128.sv",
    "rtl/common/trf_sram_256x32.sv",
    "rtl/common/trf_sync2.sv",
    "rtl/common/trf_reset_wait.sv",
    "rtl/slice/trf_cfg_access.sv",
    "rtl/slice/trf_cpl_write.sv",
    "rtl/slice/trf_desc_buffer.sv",
    "rtl/slice/trf_drain.sv",
    "rtl/slice/trf_drr_scheduler.sv",
    "rtl/slice/trf_find_first.sv",
    "rtl/slice/trf_issue_control.sv",
    "rtl/slice/trf_pay_out.sv",
    "rtl/slice/trf_qp_list.sv",
    "rtl/slice/trf_realign.sv",
    "rtl/slice/trf_reorder_buffer.sv",
    "rtl/slice/trf_request_fifo.sv",
    "rtl/slice/trf_request_splitter.sv",
    "rtl/slice/trf_return_busy.sv",
    "rtl/slice/trf_slot_alloc.sv",
    "rtl/slice/trf_slot_reservation.sv",
    "rtl/slice/trf_tag_count.sv",
    "rtl/slice/trf_tag_table.sv",
    "rtl/slice/trf_issue_path.sv",
    "rtl/slice/trf_return_path.sv",
    "rtl/slice/trf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "trf_tb",
    "files": [
      "rtl/top/trf_ahb_slave.sv",
      "rtl/top/trf_column_io.sv",
      "rtl/top/trf_cpl_steer.sv",
      "rtl/top/trf_desc_steer.sv",
      "rtl/top/trf_dma_pipe.sv",
      "rtl/top/trf_pay_port.sv",
      "rtl/top/trf_regs.sv",
      "rtl/top/trf_rreq_port.sv",
      "rtl/top/trf_slice_clock.sv",
      "rtl/top/trf_slot_fifo.sv",
      "rtl/top/trf_slot_merge.sv",
      "rtl/top/trf_tag_pool.sv",
      "rtl/top/trf_top_reset.sv",
      "rtl/top/trf_top.sv",
      "tb/trf_tb_pkg.sv",
      "tb/trf_tb_ahb.sv",
      "tb/trf_tb_dma.sv",
      "tb/trf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +latency_ns=200",
      "+test=two_slice +latency_ns=200",
      "+test=partial +latency_ns=200",
      "+test=idle",
      "+test=cuts",
      "+test=latency",
      "+test=errors",
      "+test=registers",
      "+test=limits",
      "+test=resets +fabric_ns=2.71 +verilator+rand+reset+2",
      "+test=shares"
    ],
    "instance": "dut.g_slice[0].u_slice"
  },
  "spec": "doc/plan.rst",
  "model": "tb/trf_tb_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/trf_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
