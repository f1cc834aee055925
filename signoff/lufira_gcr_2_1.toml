# ============================================================================
# lufira_gcr_2_1.toml : sign-off configuration of release 2.1 of lufira_gcr
# ============================================================================

# Release 2.1 is the metal-only ECO of release 2.0 (error counters cleared
# by a write, register map revision 2): the patched RTL and bench that make
# eco-src writes (its design file names them from the project's root, as
# the command reads it), the patched RTL's netlist from the release's
# synthesis script, and the ECO's layout on release 2.0's routed database,
# with spare cells rewired (make eco-metal). The limits are the release's.

include  = "signoff/lufira_gcr.limits.toml"
design   = "build/eco/design.json"
patience = 3

# ---------------------------------------------------------------- views
[files]
synth = "build/eco/synth/lufira_gcr.v"
def   = "build/eco/metal/results/ihp-sg13g2/lufira_gcr/metal/6_final.def"
gds   = "build/eco/metal/results/ihp-sg13g2/lufira_gcr/metal/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
scheme = "reset"
from   = ["u_core_rst_sync.u_sync.stage2"]
modes  = ["func"]
reason = "the synchronized core reset also clears the reg_clk core-alive synchronizer; it is released while core_alive_q is still 0, so the synchronizer samples no change"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "scan shift bypasses the reset synchronizers and drives each reset from its port"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.req_level_q", "u_reg_port.ack_level_q", "u_reg_port.core_alive_q"]
reason = "register-port request, acknowledge and core-alive levels"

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

# ---------------------------------------------------------------- goals
# The power goal is release 2.0's (its configuration gives the derivation).
[[goal]]
figure = "power_mw"
max    = 110

# ---------------------------------------------------------------- extra runs
# The status run of release 2.0, and the counter-clear run of the patched
# bench, which clears each counter of each channel in mid-count, at
# saturation and in the cycle of an increment, and reads every counter and
# CONFIG before and after. The bench holds twelve runs at most.
[[extra_bench]]
top      = "lufira_gcr_tb"
files    = ["build/eco/src/model/gcr_model.sv", "build/eco/src/tb/gcr_tb_pkg.sv", "build/eco/src/tb/lufira_gcr_tb.sv"]
plusargs = ["+test=status +seed=13"]

[[extra_bench]]
top      = "lufira_gcr_tb"
files    = ["build/eco/src/model/gcr_model.sv", "build/eco/src/tb/gcr_tb_pkg.sv", "build/eco/src/tb/lufira_gcr_tb.sv"]
plusargs = ["+test=counter_clear +seed=14"]

# ---------------------------------------------------------------- frozen
# The ECO starts from release 2.0's routed database (make final's DEF of
# it) and changes metal only: the same cells in the same places, fill and
# decap included, and the same ports, pins, pin order, outline and clock
# tree.
[frozen]
start = "build/flow/orfs/results/ihp-sg13g2/lufira_gcr/base/6_final.def"
keep  = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

# ---------------------------------------------------------------- ECO bounds
# No cell may be added, removed, moved or resized in a metal-only change.
# The cone moves the pins of 472 nets (eco/spare_map.py's count for the
# ECO's run record: the spares' inputs and outputs, the tie nets that they
# leave, the changed register inputs and the old nets that those leave, and
# the two retired outputs). The router may move the wires of neighbours of
# a rerouted net, which doubles the count at most, as in release 1.1.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 944
