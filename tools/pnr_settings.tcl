# ============================================================================
# pnr_settings.tcl : router settings kept in the layout database
# ============================================================================

# Placement and setup repair give slack beyond the target back as area and
# power. L9b met 5.555 ns with +0.085 ns while its cell area stood 0.6%
# over the goal, with setup buffers and upsized arithmetic in the filters
# and LMS trackers taking most of the growth.
set_opt_config -spend_slack 1
