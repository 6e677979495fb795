{
  "top": "jackdaw",
  "files": [
    "rtl/sync2.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_mux.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_512x64.sv",
    "rtl/smp_fifo.sv",
    "rtl/smp_rx.sv",
    "rtl/gtz.sv",
    "rtl/prj.sv",
    "rtl/cov.sv",
    "rtl/rot_seq.sv",
    "rtl/rot_cordic.sv",
    "rtl/rot_gram.sv",
    "rtl/rot_plan.sv",
    "rtl/rot_job.sv",
    "rtl/rot_lane.sv",
    "rtl/rot_mem.sv",
    "rtl/rot.sv",
    "rtl/cls.sv",
    "rtl/dec_tx.sv",
    "rtl/ring_frame.sv",
    "rtl/ring_regs.sv",
    "rtl/ring_core.sv",
    "rtl/ring.sv",
    "rtl/tap.sv",
    "rtl/jackdaw_core.sv",
    "rtl/crg.sv",
    "rtl/jackdaw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "smp_clk",
      "period_ns": 80.0,
      "target_ns": 80.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jackdaw_tb",
    "files": [
      "model/jackdaw_model.sv",
      "tb/jackdaw_tb_pkg.sv",
      "tb/ring_host.sv",
      "tb/smp_source.sv",
      "tb/tap_host.sv",
      "tb/dec_monitor.sv",
      "tb/jackdaw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=registers+overflow",
      "+test=tones +smp_phase_ns=23.1",
      "+test=config +smp_phase_ns=41.7",
      "+test=resets +smp_phase_ns=5.3",
      "+test=together+status_hold +smp_phase_ns=61.9",
      "+test=handshake +smp_phase_ns=17.4",
      "+test=stress +smp_phase_ns=33.3",
      "+test=correction+skips",
      "+test=rest +smp_phase_ns=47.3",
      "+test=budget +smp_phase_ns=12.6"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/jackdaw_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "ir_drop_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
