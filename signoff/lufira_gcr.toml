# ============================================================================
# lufira_gcr.toml : sign-off configuration of the lufira_gcr block at the
# specification's core period, 6.25 ns (160 MHz), the standard grade
# ============================================================================

include = ["signoff/lufira_gcr.limits.toml", "signoff/lufira_gcr.common.toml"]
design  = "design.json"

# ---------------------------------------------------------------- modes
# The core period and the scan enable's hold are set here, so that a
# CORE_PERIOD_NS or SCAN_ENABLE_FREE left in the environment by a layout
# run can't time this grade at another period or with scan_en free.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "6.25", SCAN_ENABLE_FREE = "0" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "6.25", SCAN_ENABLE_FREE = "0" }

# ---------------------------------------------------------------- goals
# Release 4.0 (the specification, speed grades) closes one layout at the
# fast grade's 5.555 ns and signs it off at both periods. At this grade:
# - cell area at most release 3.0's goal, 1,720,000 um2, so that the speed
#   is not bought back with the area that release 3.0 recovered (release
#   3.0, run R6: 1,675,811 um2);
# - power at most release 3.0's 100.39 mW (run R6) plus 2%, 102.4 mW;
# - setup slack at least release 3.0's goal of +0.20 ns, which a layout
#   closed at 5.555 ns keeps with the 0.695 ns of the longer period;
# - the die as locked.
[[goal]]
figure = "cell_area_um2"
max    = 1720000

[[goal]]
figure = "power_mw"
max    = 102.4

[[goal]]
figure = "setup_slack_ns"
min    = 0.20
