# release 1.3's clock tree settings of laypnr's own tree builder, given to the flow on
# its command line in place of the flow's CTS_ARGS; release 1.2's frozen flow keeps its own
# -max_skew 15 bounds all skew, the tree's own and a reserve for routing. It keeps the
# port registers within sign-off's window and stops the builder from spending skew on
# timing: at 30 ps the gated branches were left up to 30 ps apart at the fast corner, and
# 687 ends missed hold before repair; at 15 the tree is balanced and 333 did (trial-1.3-b).
# -max_slew 60 at the slow corner leaves the clock pins well under the typical corner's
# limit of 60 ps. -apply_ndr half is the default where no macro model has a clock tree
# path; with the macros' insertion delay in the clock tree step's copy of their view
# (flow/config.mk) the default becomes full, so the release's rule is named.
# -sink_clustering_enable and -repair_clock_nets are OpenROAD's, and always so in laypnr.
CLOCK_TREE_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 15 -max_slew 60 -apply_ndr half
ORFS += CTS_ARGS="$(CLOCK_TREE_ARGS)"

# this file is an input of the layout
FLOW_FILES += tools/clock_tree.mk
