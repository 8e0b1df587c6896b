# Test input: the branches of a routing session of the metal-only ECO, each with the net that it joins and its pins
lappend route_nets [list {_034806_} metal_eco_branch_13 [list {_091052_ D} {spare_c091_nand2_1 B}]]
lappend route_nets [list {_041387_} metal_eco_branch_15 [list {_091052_ C} {spare_c091_nand2_1 A}]]
lappend route_nets [list {u_core_regs.read_data\[3\]} metal_eco_branch_2 [list {_000001_ A} {spare_c084_inv_1 A}]]
lappend route_nets [list {_000047_} metal_eco_branch_4 [list {_000002_ A} {spare_c084_oai21_0 A2}]]
