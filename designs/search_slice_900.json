{
  "top": "search_slice",
  "files": [
    "rtl/lib/mz_clock_gate.sv",
    "rtl/lib/mz_march.sv",
    "rtl/lib/mz_reset_sync.sv",
    "rtl/lib/mz_sram_128x64.sv",
    "rtl/lib/mz_sram_256x128.sv",
    "rtl/lib/mz_sram_64x256.sv",
    "rtl/lib/mz_sync2.sv",
    "rtl/slice/search_slice.sv",
    "rtl/slice/slice_batch_packer.sv",
    "rtl/slice/slice_batch_sorter.sv",
    "rtl/slice/slice_bist.sv",
    "rtl/slice/slice_line_buffer.sv",
    "rtl/slice/slice_query_control.sv",
    "rtl/slice/slice_queue_merger.sv",
    "rtl/slice/slice_result_drain.sv",
    "rtl/slice/slice_return_buffer.sv",
    "rtl/slice/slice_visited_filter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mazurka_tb",
    "files": [
      "rtl/top/mazurka.sv",
      "rtl/top/mz_batch_collector.sv",
      "rtl/top/mz_bist_ctrl.sv",
      "rtl/top/mz_cache.sv",
      "rtl/top/mz_cache_misses.sv",
      "rtl/top/mz_cache_requests.sv",
      "rtl/top/mz_cache_stream.sv",
      "rtl/top/mz_corridor.sv",
      "rtl/top/mz_csr_bridge.sv",
      "rtl/top/mz_fifo.sv",
      "rtl/top/mz_id_table.sv",
      "rtl/top/mz_issuer.sv",
      "rtl/top/mz_query_port.sv",
      "rtl/top/mz_regs.sv",
      "rtl/top/mz_return_sender.sv",
      "rtl/top/mz_router.sv",
      "rtl/top/mz_scan_pipe.sv",
      "rtl/top/mz_side_bus.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/mz_tb_pkg.sv",
      "tb/mz_tb_memory.sv",
      "tb/mz_tb_array.sv",
      "tb/mz_tb_monitor.sv",
      "tb/mazurka_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=register_reset",
      "+test=register_phases",
      "+test=backpressure",
      "+test=cache",
      "+test=filter",
      "+test=errors",
      "+test=bist",
      "+test=bist +tag_fault +queue_fault",
      "+test=random +seed=7",
      "+test=random +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mazurka_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/search_slice_900_func.sdc"
    ]
  },
  "goal": {
    "figure": "distances_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
