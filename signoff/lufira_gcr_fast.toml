# ============================================================================
# lufira_gcr_fast.toml : sign-off configuration of the lufira_gcr block at
# the fast grade, 5.555 ns (180.0 MHz), with everything else as the
# specification's: the locked limits, setup uncertainty 190 ps, hold 50 ps,
# 5% OCV, the port budgets, reg_clk and the shift clock.
#
# Its name differs from the standard grade's, so that its figures are
# recorded in runs/signoff.csv under lufira_gcr-fast beside the standard
# grade's. The bench runs at the fast period (sign-off adds the design's
# first clock period to every run), so the design file is a copy of
# design.json with the core period set to 5.555 ns, which `make
# grade-fast-design` writes (scripts/design_grade.py) before any run of this
# configuration.
# ============================================================================

include = ["signoff/lufira_gcr.limits.toml", "signoff/lufira_gcr.common.toml"]
name    = "lufira_gcr-fast"
design  = "build/grade_fast/design.json"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "5.555", SCAN_ENABLE_FREE = "0" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "5.555", SCAN_ENABLE_FREE = "0" }

# ---------------------------------------------------------------- goals
# Power at the fast grade: the standard grade's goal of 102.4 mW scaled by
# the clock, 102.4 x 180 / 160 = 115.2, taken as 115 mW. Setup and hold are
# met at 5.555 ns with OCV and uncertainty (the slack check); the die is as
# locked.
[[goal]]
figure = "power_mw"
max    = 115
