{
  "top": "sce",
  "files": [
    "rtl/sce_fifo.sv",
    "rtl/sce_sync.sv",
    "rtl/sce_reset_sync.sv",
    "rtl/sce_clock_gate.sv",
    "rtl/sce_sram_256x64.sv",
    "rtl/sce_sram_256x128.sv",
    "rtl/sce_ahb.sv",
    "rtl/sce_cdc.sv",
    "rtl/sce_halo_link_queue.sv",
    "rtl/sce_halo_link.sv",
    "rtl/sce_input.sv",
    "rtl/sce_loader.sv",
    "rtl/sce_buffers.sv",
    "rtl/sce_halo_store.sv",
    "rtl/sce_front.sv",
    "rtl/sce_kernel_map.sv",
    "rtl/sce_array.sv",
    "rtl/sce_psum.sv",
    "rtl/sce_output.sv",
    "rtl/sce_core.sv",
    "rtl/sce_block_timer.sv",
    "rtl/sce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "sce_tb",
    "files": [
      "tb/sce_tb_ahb.sv",
      "tb/sce_tb_link.sv",
      "tb/sce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=tests/cases/workload +seed=1",
      "+test=stalls +case=tests/cases/mixed +seed=1",
      "+test=reset_clk +case=tests/cases/mixed +seed=3",
      "+test=reset_fclk +case=tests/cases/mixed +seed=4",
      "+test=edges +case=tests/cases/edges +seed=1",
      "+test=edges +case=tests/cases/edges_east_absent +seed=1",
      "+test=layers +case=tests/cases/layers +seed=1 +in_flight +saturation",
      "+test=budget +case=tests/cases/budget +seed=1",
      "+test=ahb +case=tests/cases/mixed +seed=1",
      "+test=faces +case=tests/cases/faces +seed=1 +irq_reset",
      "+test=config +case=tests/cases/mixed +seed=1",
      "+test=reset_clk +case=tests/cases/faces +seed=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sce_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sce_func.sdc"
    ]
  },
  "goal": {
    "figure": "column_cycles_per_pair",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Functionality-Based PIM Accelerator for DCNNs"
    ]
  }
}