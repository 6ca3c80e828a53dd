# Before global route (PRE_GLOBAL_ROUTE_TCL, set by the grt stage in flow/flow.mk): the margins of the repair on
# global-route parasitics. The worst paths lost 37 ps on average from global route to extraction in r07, and in r13
# 64.6 ps (global route +15.1, extracted -49.5 ps, TNS -2,048 ps, on the aligner's paths across the record buffer
# into the output slice); hold went from +5.0 to -8.35 ps. The tree stage keeps the configuration's margins. With
# the larger margin most endpoints fall under it, so the setup repair works on the worst 30% of them.
set ::env(SETUP_SLACK_MARGIN) 60
set ::env(HOLD_SLACK_MARGIN) 15
set ::env(TNS_END_PERCENT) 30
