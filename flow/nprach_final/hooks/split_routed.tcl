# NPRACH final revision: antennas of the nets that the fanout split rerouted

# The split of nets that diodes took over the fanout limit reroutes the new nets without an antenna
# repair. In the first release 1.3 run's working copy one such net (the new net of a split in the shift
# hold repair) reached a Metal3 ratio of 319 against 200 at sign-off. Repair those nets and route again.
repair_antennas -iterations 5
check_placement -verbose
route_changed $build_dir/reports/5_3_split_drc.rpt
