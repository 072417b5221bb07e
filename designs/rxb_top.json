{
  "top": "rxb_top",
  "files": [
    "rtl/rxb_pkg.sv",
    "rtl/common/rxb_clock_gate.sv",
    "rtl/common/rxb_reset_sync.sv",
    "rtl/common/rxb_sram_256x128.sv",
    "rtl/common/rxb_sram_256x64.sv",
    "rtl/bank/rxb_secded_encode.sv",
    "rtl/bank/rxb_secded_decode.sv",
    "rtl/bank/rxb_bank_write.sv",
    "rtl/bank/rxb_bank_read.sv",
    "rtl/bank/rxb_bus_station.sv",
    "rtl/bank/rxb_free_map.sv",
    "rtl/bank/rxb_bank.sv",
    "rtl/top/rxb_clock_control.sv",
    "rtl/top/rxb_ingress.sv",
    "rtl/top/rxb_credit.sv",
    "rtl/top/rxb_config.sv",
    "rtl/top/rxb_offer_queue.sv",
    "rtl/top/rxb_alloc.sv",
    "rtl/top/rxb_sched.sv",
    "rtl/top/rxb_core_flight.sv",
    "rtl/top/rxb_output_stage.sv",
    "rtl/top/rxb_core.sv",
    "rtl/top/rxb_stations.sv",
    "rtl/top/rxb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rxb_tb",
    "files": [
      "tb/models/rxb_sram_fault_pkg.sv",
      "tb/rxb_ref_pkg.sv",
      "tb/rxb_link_model.sv",
      "tb/rxb_consumer_model.sv",
      "tb/rxb_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle,bound",
      "+test=backpressure",
      "+test=slowready,turns,batchgrant",
      "+test=reset,creditedge",
      "+test=poolfull",
      "+test=config,vcstatus,reservestatus",
      "+test=errors",
      "+test=drain,portmove,portstatus",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=shared,ports"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/rxb_ref_pkg.sv",
  "macros": [
    "rxb_bank",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxb_top/settings.tcl",
    "sdc": [
      "constraints/rxb_top.sdc"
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
