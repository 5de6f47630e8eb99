# NPRACH final revision post-route setup repair

# Repair setup without swapping gate inputs, and with 0.1 ns of margin. A swap reroutes the nets on the
# swapped pins, which are then timed on their placement estimate in place of their extracted routes:
# here a net of 0.114 pF that runs round a macro row was estimated at 0.068 pF, and a path that the
# repair took to +0.074 ns read -0.203 ns once extracted. Without swaps the repair's new and resized
# nets still read up to 0.07 ns slower once extracted than estimated, hence the margin.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_pin_swap
