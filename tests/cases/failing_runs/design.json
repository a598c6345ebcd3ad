{
  "top": "kokopu_pfp",
  "files": ["rtl/sync_2ff.sv", "rtl/reset_sync.sv"],
  "clocks": [{"port": "ref_clk", "period_ns": 0.8333, "target_ns": 0.8333}],
  "bench": {"top": "kokopu_pfp_tb", "files": ["tb/tb_pkg.sv"]},
  "macros": []
}
