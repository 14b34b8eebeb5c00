# Summerland-CAL limits of the functional ECO of cal_tracker: those of cal_tracker, unchanged
include = "signoff/cal_tracker.limits.toml"
