{
  "top": "rsq_top",
  "files": [
    "rtl/rsq_pkg.sv",
    "rtl/rsq_clock_gate.sv",
    "rtl/rsq_top.sv",
    "rtl/rsq_hub.sv",
    "rtl/rsq_hub_slot_queue.sv",
    "rtl/rsq_read_xbar.sv",
    "rtl/rsq_out_stage.sv",
    "rtl/rsq_ibus_pipe.sv",
    "rtl/rsq_axi_slave.sv",
    "rtl/rsq_regs.sv",
    "rtl/rsq_counter.sv",
    "rtl/rsq_bank.sv",
    "rtl/rsq_plane_rx.sv",
    "rtl/rsq_bank_rx_queue.sv",
    "rtl/rsq_crc32.sv",
    "rtl/rsq_secded_enc.sv",
    "rtl/rsq_secded_dec.sv",
    "rtl/rsq_bank_store.sv",
    "rtl/rsq_sram_256x64.sv",
    "rtl/rsq_free_list.sv",
    "rtl/rsq_rf_64x64.sv",
    "rtl/rsq_cal.sv",
    "rtl/rsq_cal_threshold.sv",
    "rtl/rsq_cal_bitmap.sv",
    "rtl/rsq_cal_walk.sv",
    "rtl/rsq_reasm.sv",
    "rtl/rsq_reasm_fifo.sv",
    "rtl/rsq_owalk.sv",
    "rtl/rsq_rf_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.136,
      "target_ns": 1.136
    },
    {
      "port": "clk_axi",
      "period_ns": 2.272,
      "target_ns": 2.272
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rsq_tb",
    "files": [
      "tb/rsq_tb_pkg.sv",
      "tb/rsq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=power_up,reset_core +verilator+rand+reset+2 +verilator+seed+29",
      "+test=reset_short,reset_axi +verilator+rand+reset+2 +verilator+seed+10",
      "+test=threshold,delay_rise,delay_drift,raise_order",
      "+test=limits,clamp_bursts",
      "+test=power_up,errors +ram_upsets +verilator+rand+reset+2 +verilator+seed+6",
      "+test=registers,latency,window_edge,hold_window,window_raise",
      "+test=buffer_full,packet_fifo,hold_resume,raise_walk,late_pair,late_run,late_both,late_order,late_between,late_insert,late_sort,late_place",
      "+test=power_up,buckets,idle_time +verilator+rand+reset+2 +verilator+seed+19",
      "+test=backpressure,clamp_rate",
      "+test=slot_hold,idle_plane,offset_guard,hold_jump",
      "+test=hold_total,stale_stamp,offset_walk"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rsq_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "rsq_bank",
    "rsq_cal"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rsq_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells_out_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Resilient Cell Resequencing in Terabit Routers"
    ]
  }
}
