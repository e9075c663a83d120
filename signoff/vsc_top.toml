# Store collector top sign-off

include = ["signoff/vsc_top.limits.toml", "signoff/vsc_top.power.toml"]
design = "designs/vsc_top.json"

[files]
synth = "build/synth/vsc_top/synth.v"
def = "build/vsc_top/final.def"
gds = "build/vsc_top/final.gds"

# long-life grade: graded slow views, early derate compensated in the SDC
[[corner]]
name = "SS"
lib = ["build/grade/asap7sc7p5t_*_RVT_SS_nldm_*.lib*", "build/grade/asap7sc7p5t_*_LVT_SS_nldm_*.lib*"]

[[mode]]
name = "func"
sdc = ["constraints/vsc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsc_top.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lib = { slow = "build/grade/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/fakeregfile_64x64.sv"]

[[macro]]
name = "vsc_bank"
lef = "build/abstract/vsc_bank.lef"
gds = "build/vsc_bank/final.gds"
lib = { SS = "build/abstract/vsc_bank_SS.lib", TT = "build/abstract/vsc_bank_TT.lib", FF = "build/abstract/vsc_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "top-level scan flops are swapped in and stitched into chains 16 to 19 after the floorplan"

# ports the locked limits leave open
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "lane_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# inputs and outputs that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["ahb_addr[8]", "ahb_addr[9]", "ahb_addr[10]", "ahb_addr[11]", "ahb_addr[12]", "ahb_addr[13]", "ahb_addr[14]", "ahb_addr[15]", "ahb_addr[16]", "ahb_addr[17]", "ahb_addr[18]", "ahb_addr[19]", "ahb_addr[20]", "ahb_addr[21]", "ahb_addr[22]", "ahb_addr[23]", "ahb_addr[24]", "ahb_addr[25]", "ahb_addr[26]", "ahb_addr[27]", "ahb_addr[28]", "ahb_addr[29]", "ahb_addr[30]", "ahb_addr[31]"]
reason = "the register index is ahb_addr[7:2] and the other address bits are ignored, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["ahb_wdata[6]", "ahb_wdata[7]", "ahb_wdata[12]", "ahb_wdata[13]", "ahb_wdata[14]", "ahb_wdata[15]", "ahb_wdata[16]", "ahb_wdata[17]", "ahb_wdata[18]", "ahb_wdata[19]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "no register has a writable field in these bits of the write data"

[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot", "ahb_trans[0]"]
reason = "the slave takes every NONSEQ or SEQ transfer alike (ahb_trans[1]) and ignores burst and protection"

[[allow]]
what = "constant_output"
names = ["ahb_readyout", "ahb_resp"]
reason = "the slave has no wait states and always answers OKAY"

[[allow]]
what = "constant_output"
names = ["l2_addr[0]", "l2_addr[1]", "l2_addr[2]", "l2_addr[3]", "l2_addr[4]"]
reason = "every L2 beat is a 32-byte aligned half-line, so the low five address bits are zero"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.ack_q", "u_cfg_cdc.ahb_reset_q", "u_cfg_cdc.request_q", "u_cfg_cdc.u_ahb_reset_sync.stage2_q", "u_stat_cdc.ack_q", "u_stat_cdc.core_reset_q", "u_stat_cdc.request_q", "u_stat_cdc.u_core_reset_sync.stage2_q"]
reason = "request, acknowledge, reset and echo flags of the configuration and status handshakes, each through its own two-flop vsc_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1_q", "u_reset_sync.stage2_q"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held_q"]
to = ["u_cfg_cdc.cfg_age_limit", "u_cfg_cdc.cfg_age_shift", "u_cfg_cdc.cfg_free_threshold", "u_cfg_cdc.toggle_q"]
reason = "configuration image held in hclk registers from the request to its acknowledge; the core loads it only in the first cycle of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_stat_cdc.held_q"]
to = ["u_stat_cdc.image_out"]
reason = "status image held in clk registers from the request to its acknowledge; the hclk side loads it only in the first cycle of the synchronized request"

# Gating checks
# The idle gating rules are checked by bind inside the design, which the
# design's own bench may not do, so the same runs with the checks form an
# extra bench. Its kills count for the mutants check, but not at a release.
[[extra_bench]]
top = "vsc_tb"
files = ["tb/vsc_tb_pkg.sv", "tb/vsc_tb_stream.sv", "tb/vsc_tb_l2.sv", "tb/vsc_tb_ahb.sv", "tb/vsc_tb.sv", "tb/vsc_tb_gating.sv", "tb/vsc_tb_gating_drain.sv"]
plusargs = ["+test=workload", "+test=registers,short_core_reset,credit_error_status", "+test=elements,residue_late,credit_drop_flush", "+test=strides", "+test=cam_full,lone_bytes", "+test=flush,flush_done", "+test=age_threshold,credit_after_drop", "+test=idle_bank,credit_full_grant", "+test=core_reset,credit_error_core_reset,core_reset_source", "+test=ahb_reset,l2_credit_reset,credit_overflow,credit_error_ahb_reset", "+test=random +seed=1", "+test=random +seed=2"]

# Drain order through the gather chain
# Directed drains from banks 0 and 4, which share gather column 0, then from
# bank 1, after power-on, in steady traffic and after a core reset, with every
# L2 write held to the bytes stored. The bank probes attach by bind, so in a
# flattened copy of the design the drains are judged at the L2 port alone.
# Its kills count for the mutants check, but not at a release.
[[extra_bench]]
top = "vsc_tb_drain_order"
files = ["tb/vsc_tb_pkg.sv", "tb/vsc_tb_stream.sv", "tb/vsc_tb_l2.sv", "tb/vsc_tb_ahb.sv", "tb/vsc_tb_drain_order.sv"]
plusargs = ["+test=after_power_on", "+test=steady", "+test=after_core_reset"]

# Beat latency from an idle X1
# One store on an idle collector with AGE 0x001 and THRESHOLD 0, its
# descriptor taken with its first transfer or up to three edges ahead, timed
# from that transfer to l2_valid of each line it writes, and a stream of four
# transfers that must be taken on consecutive edges. Its kills count for the
# mutants check, but not at a release.
[[extra_bench]]
top = "vsc_tb_beat_latency"
files = ["tb/vsc_tb_pkg.sv", "tb/vsc_tb_stream.sv", "tb/vsc_tb_l2.sv", "tb/vsc_tb_ahb.sv", "tb/vsc_tb_beat_latency.sv"]
plusargs = ["+test=same_edge", "+test=residue", "+test=desc_ahead", "+test=stream"]

# FLUSH_DONE against stale status images
# Two FLUSH writes five to seven hclk cycles apart, and a FLUSH soon after a
# one-edge hresetn, at hclk periods of 4, 5.5 and 10 clk periods. One FLUSH at
# each phase of the status handshake with hclk 250 MHz and clk 100 or
# 200 MHz. A core reset at each clk edge around the core taking the FLUSH. Every
# STATUS read after the write must show FLUSH_DONE 0 until the lines that the
# FLUSH must send have reached the L2 port. Its kills count for the mutants
# check, but not at a release.
[[extra_bench]]
top = "vsc_tb_flush_status"
files = ["tb/vsc_tb_pkg.sv", "tb/vsc_tb_stream.sv", "tb/vsc_tb_l2.sv", "tb/vsc_tb_flush_status.sv"]
plusargs = ["+test=two_flush +hclk_ratio=4", "+test=two_flush +hclk_ratio=5.5", "+test=two_flush +hclk_ratio=10", "+test=flush_after_ahb_reset +hclk_ratio=4", "+test=flush_after_ahb_reset +hclk_ratio=5.5", "+test=flush_after_ahb_reset +hclk_ratio=10", "+test=flush_phase +hclk_ratio=0.4 +period_ns=10", "+test=flush_phase +hclk_ratio=0.8 +period_ns=5", "+test=core_reset_flush +hclk_ratio=0.4 +period_ns=10", "+test=core_reset_flush +hclk_ratio=1 +period_ns=4", "+test=core_reset_flush +hclk_ratio=4", "+test=core_reset_flush +hclk_ratio=10"]
