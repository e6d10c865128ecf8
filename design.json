{
  "top": "harmonium_tsb",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sram_128x64_2p.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/flit_framer.sv",
    "rtl/gate_list_walker.sv",
    "rtl/gate_scheduler.sv",
    "rtl/hold_buffer.sv",
    "rtl/queue_ctrl.sv",
    "rtl/reg_bank.sv",
    "rtl/reg_port.sv",
    "rtl/rx_filter.sv",
    "rtl/time_servo.sv",
    "rtl/tod_port.sv",
    "rtl/transmit_path.sv",
    "rtl/tx_port.sv",
    "rtl/harmonium_tsb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_tod",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tod_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "harmonium_tsb_tb",
    "files": [
      "tb/harmonium_tsb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload,back_to_back,back_to_back_four,residue_wait,read_again",
      "+test=odd_frames,latency_list,latency_random,priority,residue_clear,pad_tail,pad_keep,pad_clash,pad_clash_rows,pad_selected",
      "+test=schedule",
      "+test=swap",
      "+test=filter",
      "+test=tx_errors,pad_removed_random,pad_tail_random,late_pair_order,cut_chain_rows",
      "+test=rx_errors,blocking",
      "+test=reset_core,step_gate,block_reset_core,ready_at_reset,idle_at_reset,short_core_reset",
      "+test=reset_reg,length_fifo,block_reset_reg,table_flood,table_share_read,table_share_write",
      "+test=reset_tod,block_reset_tod,block_timing",
      "+test=time,trim_gates",
      "+test=sync"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tsb_model",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
