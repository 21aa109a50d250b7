# Sourced by the clock tree and global route steps (flow/cts.tcl, flow/route.tcl).

# The router's estimates read the kit's extraction rules. Without them, branches balanced on the estimates
# at the tree step came apart by 103 ps at SS once routed and extracted, and with them by 85 ps.
set_extraction_rules_file $::env(RCX_RULES)

# The tree builder spends skew on data paths unless -max_skew bounds it.
set ::cts_tool_args [list -max_skew $::env(CTS_MAX_SKEW)]
