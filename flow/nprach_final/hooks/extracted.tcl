# NPRACH final revision estimates beside extraction

# Estimate the nets that a repair changes from their placement, on the fitted capacitance, while every
# other net keeps its extracted parasitics. Without a source, the resizer timed them on wire load
# models (EST-0027).
est::set_parasitics_src placement
