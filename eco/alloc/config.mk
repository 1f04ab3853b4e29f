# Allocator reservation ECO settings

# The new flops hang on a subtree of the allocator's own buffer and depth,
# with leaves of at most 40 flops and branches of at most 6 leaves, as in
# the allocator's tree
ALLOC_CLOCK_BUFFER = BUFx12_ASAP7_75t_R
ALLOC_LEAF_SIZE = 40
ALLOC_BRANCH_SIZE = 6

# The allocator's column is about half full and its routing is the tightest
# of the strip, so the new cells are spread to half density around it, and
# the nets of the allocation loop keep their far loads behind a buffer
ALLOC_PLACE_DENSITY = 0.5
ALLOC_ISOLATION_BUFFER = BUFx2_ASAP7_75t_R

# Share of the top's instances that the ECO may change. The reservation
# shell adds 2,287 cells, 3.1% of the top's 73,508, and its placement about
# 250 more (buffers of the loop nets and of the reset and scan enable, and the
# new flops' clock subtree). The repair of the patched layout is held to the
# rest, about 1.5%. A first limit of 4%, taken over from the kit-update ECO
# before any measurement, was missed at 4.06% (record r031).
ALLOC_CHANGE_LIMIT = 5

# Setup is repaired to this margin before each reroute, which took back up
# to 19 ps of a 5 ps repair on the allocation loop. At 20 ps the repair also
# resized the strip's long inverter chains (u_gate_status to u_reg_core, 14 ps
# of slack), and their rerouted nets lost 60 ps, so the margin stays under
# that slack. A second round repairs the rerouted layout. Hold is repaired to
# 5 ps, since at 10 ps the new flops' short paths from the allocator's
# registers took 937 buffers.
ALLOC_SETUP_MARGIN = 10
ALLOC_HOLD_MARGIN = 5
ALLOC_ECO_ROUNDS = 2
