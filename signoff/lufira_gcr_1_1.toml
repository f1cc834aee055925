# ============================================================================
# lufira_gcr_1_1.toml : sign-off configuration of release 1.1 of lufira_gcr
# ============================================================================

# Release 1.1 is the functional ECO of release 1.0 (STATUS at the line
# start): the patched RTL and bench that make eco-src writes (its design
# file names them from the project's root, as the command reads it), the patched
# RTL's netlist from the release's synthesis script, and the ECO's layout
# on the routed release database (make eco). The limits are the release's.

include  = "signoff/lufira_gcr.limits.toml"
design   = "build/eco/design.json"
patience = 3

# ---------------------------------------------------------------- views
[files]
synth = "build/eco/synth/lufira_gcr.v"
def   = "build/eco/orfs/results/ihp-sg13g2/lufira_gcr/eco/6_final.def"
gds   = "build/eco/orfs/results/ihp-sg13g2/lufira_gcr/eco/6_final.gds"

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

# ---------------------------------------------------------------- bench
# The ECO's bench is the release's twelve runs and the status run, which
# reads every status and placement register after the first and the second
# sample of lines 1 to 19 (1216 reads). The design's bench holds twelve runs
# at most, so the status run comes in as a second bench of the same top and
# files. make status-eco runs it on the patched RTL and on the ECO's netlist.
[[extra_bench]]
top      = "lufira_gcr_tb"
files    = ["build/eco/src/model/gcr_model.sv", "build/eco/src/tb/gcr_tb_pkg.sv", "build/eco/src/tb/lufira_gcr_tb.sv"]
plusargs = ["+test=status +seed=13"]

# ---------------------------------------------------------------- frozen
# The ECO starts from the routed release database (make final's DEF of it).
[frozen]
start = "build/flow/orfs/results/ihp-sg13g2/lufira_gcr/base/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the gates of the old STATUS cone that the patch leaves dead are removed; eco/cone.py names them before the run (its dead_estimate), the patch stage removes exactly those, and make eco-frozen-except checks this list against both (written by eco/frozen_except.py --write)"
except = [
  "_096376_", "_096710_", "_096711_", "_114002_", "_114729_", "_114744_",
  "_115141_", "_115177_", "_115273_", "_115274_", "_115276_", "_131055_",
  "_132928_", "_132929_", "_133196_", "_133235_", "_133236_", "_133237_",
  "_133238_", "_133245_", "_133332_", "_133344_", "_133416_", "_133417_",
  "_133534_", "_133535_", "_133571_", "_133572_", "_133573_", "_133574_",
  "_133575_", "_133576_", "_133577_", "_133611_", "_134011_", "_134327_",
  "_134328_", "_134566_", "_134569_", "_134618_", "_134619_", "_134620_",
  "_134621_", "_134622_", "_134636_", "_134785_", "_138405_", "_144856_",
  "_144865_", "_144937_", "_144957_", "_145054_", "_145058_", "_145090_",
  "_145127_", "_145147_", "_145148_", "_145153_", "_145294_", "_145302_",
  "_147021_", "_147693_", "_147740_", "_147741_", "_148379_", "_148381_",
  "_148395_", "_148411_", "_155688_", "_155689_", "_155693_", "_155706_",
  "_155707_", "_155715_", "_155716_", "_155717_", "_155718_", "_155724_",
  "_155725_", "_155860_", "_155862_", "_155865_", "_155866_", "_155875_",
  "_155876_", "_155877_", "_155881_", "_155956_", "_159591_", "_159619_",
  "_159620_", "_159717_", "_159718_", "_159737_", "_159738_", "_159739_",
  "_160092_", "_165942_", "_165943_", "_165950_", "_165955_", "_165956_",
  "_165957_", "_165958_", "_165959_", "_165960_", "_166119_", "_166120_",
  "_168398_", "_168448_", "_168457_", "_171972_", "_172117_", "_172119_",
  "_172120_", "_175961_", "fanout17352", "rebuffer15470", "rebuffer19103",
]

# ---------------------------------------------------------------- ECO bounds
# Derived from the patch's cone before the run (eco/cone.py, the ECO's run
# record): 182 cells in the cone above the nets that the layout supplies,
# 119 gates of the old cone left dead, and 580 nets whose pins change. Repair
# buffers, antenna diodes and ties may add up to 15% to the cone, which is
# above the 11.6% that the release's own repair added to its synthesized
# cells (113,251 placed against 101,479). Unchanged cells are locked, so
# none may move. The router may move the wires of neighbours of a rerouted
# net, which doubles the count at most.
[[goal]]
figure = "cells_added"
max    = 209

[[goal]]
figure = "cells_removed"
max    = 119

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1160
