# Line-buffer bank sign-off

include = "signoff/vsc_bank.limits.toml"
design = "designs/vsc_bank.json"

[files]
synth = "build/synth/vsc_bank/synth.v"
def = "build/vsc_bank/final.def"
gds = "build/vsc_bank/final.gds"

# long-life grade: graded slow views, early derate compensated in the SDC
[[corner]]
name = "SS"
lib = ["build/grade/asap7sc7p5t_*_RVT_SS_nldm_*.lib*", "build/grade/asap7sc7p5t_*_LVT_SS_nldm_*.lib*"]

[[mode]]
name = "func"
sdc = ["constraints/vsc_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsc_bank.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lib = { slow = "build/grade/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into two chains after the floorplan, and the test enables of the inferred clock gates are tied to test_mode then"

# ports split each spine-to-bank cycle evenly with the top
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Gating checks
# The idle gating rules are checked by bind inside the design, which the
# design's own bench may not do, so the same runs with the checks form an
# extra bench. Its kills count for the mutants check, but not at a release.
[[extra_bench]]
top = "vsc_tb"
files = ["rtl/vsc_sync.sv", "rtl/vsc_reset_sync.sv", "rtl/vsc_lane_queue.sv", "rtl/vsc_desc_queue.sv", "rtl/vsc_unstripe.sv", "rtl/vsc_rotate.sv", "rtl/vsc_pack.sv", "rtl/vsc_distributor.sv", "rtl/vsc_column_reg.sv", "rtl/vsc_drain_arbiter.sv", "rtl/vsc_gather_stage.sv", "rtl/vsc_l2_port.sv", "rtl/vsc_counters.sv", "rtl/vsc_flush_control.sv", "rtl/vsc_revision_tie.sv", "rtl/vsc_ahb_slave.sv", "rtl/vsc_cfg_cdc.sv", "rtl/vsc_stat_cdc.sv", "rtl/vsc_top.sv", "tb/vsc_tb_pkg.sv", "tb/vsc_tb_stream.sv", "tb/vsc_tb_l2.sv", "tb/vsc_tb_ahb.sv", "tb/vsc_tb.sv", "tb/vsc_tb_gating.sv", "tb/vsc_tb_gating_drain.sv"]
plusargs = ["+test=workload", "+test=registers,short_core_reset,credit_error_status", "+test=elements,residue_late,credit_drop_flush", "+test=strides", "+test=cam_full,lone_bytes", "+test=flush,flush_done", "+test=age_threshold,credit_after_drop", "+test=idle_bank,credit_full_grant", "+test=core_reset,credit_error_core_reset,core_reset_source", "+test=ahb_reset,l2_credit_reset,credit_overflow,credit_error_ahb_reset", "+test=random +seed=1", "+test=random +seed=2"]

# Close order case
# The design's bench does not catch a close order that loses an entry past
# slot 15 (bank draw 20), so the case runs as a second extra bench. It places
# the bank alone as dut and reads no plusargs, and has one run with none.
[[extra_bench]]
top = "vsc_tb_bank_order"
files = ["tb/vsc_tb_bank_order.sv"]
plusargs = [""]
