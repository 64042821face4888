{
  "top": "pbl_stream",
  "files": [
    "rtl/pbl_cg.sv",
    "rtl/pbl_sync.sv",
    "rtl/pbl_bank.sv",
    "rtl/pbl_fe.sv",
    "rtl/pbl_mf.sv",
    "rtl/pbl_cfe.sv",
    "rtl/pbl_ppl.sv",
    "rtl/pbl_wgen.sv",
    "rtl/pbl_dly.sv",
    "rtl/pbl_regif.sv",
    "rtl/pbl_regs.sv",
    "rtl/pbl_rnode.sv",
    "rtl/pbl_amap.sv",
    "rtl/pbl_stream.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pbl_tb",
    "files": [
      "rtl/pbl_trk_ram.sv",
      "rtl/pbl_rst_sync.sv",
      "rtl/pbl_ctrk.sv",
      "rtl/pbl_top_amap.sv",
      "rtl/pbl_xchg.sv",
      "rtl/pbl_tsc.sv",
      "rtl/pbl_top_regs.sv",
      "rtl/pbl_top.sv",
      "tb/pbl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dme_x+pairs",
      "+test=dme_y+sides",
      "+test=modes+edges",
      "+test=active",
      "+test=exchange+fields",
      "+test=overflow+map_odd_high",
      "+test=ring+map_even_low",
      "+test=rst_smp",
      "+test=rst_ring+map_even_high",
      "+test=rst_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=tsreset+map_odd_low"
    ],
    "instance": "dut.u_stream0"
  },
  "spec": "doc/plan.rst",
  "model": "model/pbl_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pbl_stream.func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Detector readout CBB receiver of TLMU data (ring node)",
      "AMC13 packet framing (build_pckt_s)",
      "Mupix time-stamp reset handshake (MupixReset)"
    ]
  }
}
