# Allocator reservation ECO settings

# The new flops hang on leaf buffers of the allocator's own size and load
ALLOC_CLOCK_BUFFER = BUFx12_ASAP7_75t_R
ALLOC_LEAF_SIZE = 40

# The allocator's column is about half full and its routing is the tightest
# of the strip, so the new cells are spread to half density around it, and
# the nets of the allocation loop keep their far loads behind a buffer
ALLOC_PLACE_DENSITY = 0.5
ALLOC_ISOLATION_BUFFER = BUFx2_ASAP7_75t_R

# Share of the top's instances that the ECO may change. The reservation
# logic adds about 1,500 cells to some 75,000, with a few buffers and
# resized cells from the repairs around it, so 4% leaves room for the
# repairs without letting them spread over the block.
ALLOC_CHANGE_LIMIT = 4

# Setup is repaired to this margin before the reroute, which took back up
# to 19 ps of the repair's gain on the allocation loop. The reroute also
# moved long nets of the strip that pass the allocator, so a second round
# repairs the rerouted layout.
ALLOC_SETUP_MARGIN = 20
ALLOC_ECO_ROUNDS = 2
