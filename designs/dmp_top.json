{
  "top": "dmp_top",
  "files": [
    "rtl/dmp_pkg.sv",
    "rtl/dmp_icg.sv",
    "rtl/dmp_sync.sv",
    "rtl/dmp_rstsync.sv",
    "rtl/dmp_clkmux.sv",
    "rtl/dmp_sram.sv",
    "rtl/dmp_block_kind.sv",
    "rtl/dmp_block_check.sv",
    "rtl/dmp_lock_check.sv",
    "rtl/dmp_ecc_check.sv",
    "rtl/dmp_gearbox.sv",
    "rtl/dmp_transcode.sv",
    "rtl/dmp_wr_pack.sv",
    "rtl/dmp_ecc_enc.sv",
    "rtl/dmp_ecc_dec.sv",
    "rtl/dmp_rate_adapt.sv",
    "rtl/dmp_port.sv",
    "rtl/dmp_saturating_counter.sv",
    "rtl/dmp_gray_count.sv",
    "rtl/dmp_event_receiver.sv",
    "rtl/dmp_flush.sv",
    "rtl/dmp_cfg_cross.sv",
    "rtl/dmp_rbuf.sv",
    "rtl/dmp_port_csr.sv",
    "rtl/dmp_regs.sv",
    "rtl/dmp_regbus_turn.sv",
    "rtl/dmp_clkrst.sv",
    "rtl/dmp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.67797,
      "target_ns": 0.67797
    },
    {
      "port": "tx_clk_0",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "tx_clk_1",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "tx_clk_2",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "tx_clk_3",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "tx_clk_4",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "tx_clk_5",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "tx_clk_6",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "tx_clk_7",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dmp_tb",
    "files": [
      "tb/dmp_model_pkg.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/dmp_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=ppm",
      "+test=lock:relock",
      "+test=resets",
      "+test=ecc",
      "+test=overflow:overflow_marked",
      "+test=registers",
      "+test=markers",
      "+test=burst:burst_gap",
      "+test=transcode",
      "+test=late_tx",
      "+test=restart_gap:restart_lead"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dmp_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "dmp_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dmp_top/setup.tcl",
    "sdc": [
      "constraints/dmp_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_blocks_per_core_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "omap_mib: Register Map",
      "omap_mib: Specification",
      "IEEE 802.3, clauses 49, 82, 91 and 119",
      "ITU-T G.709"
    ]
  }
}
