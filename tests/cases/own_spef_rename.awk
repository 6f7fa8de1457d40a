# Bad case for flat_timing.py: a SPEF whose first net carries a name that no netlist has
/^\*D_NET / && !done { $2 = "no_such_net_" ($2 ~ /^\*/ ? substr($2, 2) : $2); done = 1 }
{ print }
