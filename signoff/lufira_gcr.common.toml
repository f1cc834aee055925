# ============================================================================
# lufira_gcr.common.toml : the part of the sign-off configuration that both
# speed grades share (files, macros, crossings, register polarity, scan,
# power window, extra bench runs). signoff/lufira_gcr.toml (the
# specification's 6.25 ns) and signoff/lufira_gcr_fast.toml (the fast grade,
# 5.555 ns) include it with the locked limits, and add their modes and goals.
# ============================================================================

patience = 3

# ---------------------------------------------------------------- views
[files]
synth = "build/flow/synth/lufira_gcr.v"
def   = "build/flow/orfs/results/ihp-sg13g2/lufira_gcr/base/6_final.def"
gds   = "build/flow/orfs/results/ihp-sg13g2/lufira_gcr/base/6_final.gds"

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, released through a synchronizer of each domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "scan shift bypasses the reset synchronizers and drives each reset from its port"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.req_level_q", "u_reg_port.ack_level_q", "u_reg_port.core_alive_q"]
reason = "register-port request, acknowledge and core-alive levels; the synchronized core reset clears core_clk flops alone and reaches the reg_clk side only as the core-alive level"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.cmd_write_q", "u_reg_port.cmd_addr_q", "u_reg_port.cmd_wdata_q", "u_reg_port.core_rdata_q"]
reason = "held command and read-data words, stable while the synchronized request or acknowledge qualifies them"

# ---------------------------------------------------------------- register polarity
# The kit has no flop with an asynchronous set, so synthesis keeps every
# register that resets to 1 as its complement in a reset flop.
[[retimed]]
registers = ["u_regs.est_en*", "u_regs.lms_en*", "u_regs.auto_place*", "u_regs.sync_thresh*",
             "u_regs.sync_tip*", "u_regs.blank_end*", "u_regs.lms_mu*", "u_regs.lines_per_pass*",
             "u_regs.vi_start*", "u_regs.vi_count*", "u_regs.broad_min*", "u_regs.peak_shift*",
             "u_regs.place_len_*", "u_ch*.u_place.cur_len*", "u_ch*.u_place.sel_len*",
             "u_ch*.u_place.hold_count*", "u_ch*.u_sync.period_q*", "u_ch*.u_sync.lag*",
             "u_ch*.u_est.lag_offset_q*", "u_sel.res_len_q*"]
reason    = "registers that reset to 1 are held inverted in reset flops, which the name-by-name comparison reads as a different next state; the equivalence tool proves the final netlist equal to the RTL from reset"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# ---------------------------------------------------------------- power
# Power is averaged over field 1 of the workload, in which estimates,
# placement and the LMS tracker run, after the register set-up of field 0.
[power]
from_ns = "steady_from_ns"
to_ns   = "steady_to_ns"

# ---------------------------------------------------------------- extra runs
# The status run reads STATUS and the placement registers at every line
# start of an estimate, and the counter-clear run clears each error counter
# of each channel in mid-count, at saturation and in the cycle of an
# increment. The corrected-rule runs check the rules of release 4.2 at the
# ports (make corrected; sel_near needs another TAPS and runs there alone).
# sel_side checks the rules' placement of an echo pair that the dark
# region's side of release 4.5 decides at TAPS 9; without it the mutant
# check of run R17 left an inverted bit of the side's slope alive.
# The bench holds twelve runs at most.
[[extra_bench]]
top      = "lufira_gcr_tb"
files    = ["model/gcr_model.sv", "tb/gcr_tb_pkg.sv", "tb/lufira_gcr_tb.sv"]
plusargs = ["+test=status +seed=13"]

[[extra_bench]]
top      = "lufira_gcr_tb"
files    = ["model/gcr_model.sv", "tb/gcr_tb_pkg.sv", "tb/lufira_gcr_tb.sv"]
plusargs = ["+test=counter_clear +seed=14"]

[[extra_bench]]
top      = "lufira_gcr_tb"
files    = ["model/gcr_model.sv", "tb/gcr_tb_pkg.sv", "tb/lufira_gcr_tb.sv"]
plusargs = ["+test=est_clear_a +seed=21", "+test=est_clear_b +seed=21", "+test=est_clear_c +seed=21",
            "+test=flywheel_width +seed=22", "+test=flywheel_broad +seed=22", "+test=flywheel_grid +seed=22",
            "+test=flywheel_echo +seed=22",
            "+test=sel_edge +case=1 +seed=23", "+test=sel_edge +case=2 +seed=23", "+test=sel_edge +case=3 +seed=23",
            "+test=sel_edge +case=4 +seed=23", "+test=sel_slope +case=1 +seed=23", "+test=sel_slope +case=2 +seed=23",
            "+test=reset_transfer +seed=21", "+test=sel_side +case=1 +seed=27"]
