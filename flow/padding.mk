# Settings shared by flow/config.mk (the flow's stages) and flow/flow.mk (the hold, routing and ECO sessions, which
# legalize on their own): cell padding, placement density, the setup margin of the hold sessions and the share of
# failing endpoints that the setup repairs work on.
#
# Run 015's detailed routing left 3,019 violations after nine iterations, 2,925 of them in the switch strip at
# x 1,160 to 1,227 um, in clusters at the mouths of pin channels 1 to 3. Their nets are mostly the entry switch's own
# (3,321 of the 4,930 net names in the report) and the exit switch's (1,225): the entry switch of each bank selects
# its write data from every port's flits, so several hundred nets end in each cluster of small cells (5.3 sites wide
# on average, against 9.8 for the whole design), and its cells abut in full rows. One site of padding on each side
# at global placement spreads each cluster over more area, and the same padding at every legalization keeps a free
# site between neighbours for pin access on Metal2 (1,971 of the violations were Metal2 shorts and spacing).
# The target density rises with the padding so that the padded fences still fit: the allocator fence, sized at 50%,
# is 63% full with one site on each side of its cells (8.0 sites on average).
#
# Run 016's pass p4 placed with one site at 0.68 at -0.03 ns, but its detailed routing converged far more slowly than
# run 015's without padding (32,134 violations after iteration 5 against 4,944), nearly all in the entry switch's body
# (runs/016-padding-pass.rst). The padding is off again, at run 015's density, until a routing separates its effect
# from the pass's other changes; RTR_CELL_PAD=1 RTR_PLACE_DENSITY=0.68 gives p4's placement.
RTR_CELL_PAD ?= 0
RTR_PLACE_DENSITY ?= $(if $(filter 0,$(RTR_CELL_PAD)),0.55,0.68)

# the slow corner's setup slack below which the hold sessions of the other corners leave a net alone: the delay of
# sg13g2_dlygate4sd3_1, the repair's hold cell, into one load at the slow corner (0.665 ns in run 017), and a margin
export RTR_SETUP_CRITICAL_MARGIN ?= 0.8

# setup repairs (after the tree, after global routing and on the routes made again, flow/route_again.tcl) work on the
# worst tenth of the failing endpoints, which bounds the repair after the tree to about an hour while setup misses by
# over 2 ns (runs 007 and 008)
export TNS_END_PERCENT ?= 10
