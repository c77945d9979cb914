# Spare-cell plan, shared by the stage and its check

# Clusters, from the floorplan's columns and bands
set spare_clusters 29

# Gates of each cluster, LVT
set spare_mix {
    INVx1 1 INVx2 1 BUFx2 2 BUFx4 1
    NAND2x1 1 NOR2x1 1 AND2x2 1 OR2x2 1 XOR2x1 1 XNOR2x1 1
    AO21x1 1 AO22x1 2 AO32x1 1 AOI211x1 1 AOI21x1 1 AOI22x1 1
    NOR3x1 1 NAND3x1 1 OAI21x1 1 OA21x2 1 AO222x2 1
}
set spare_vt L

# Flops of each cluster, each a new sink of a leaf near the cluster and a
# link of a scan chain of that tree
set spare_flop SDFHx1
set spare_flops 2
set spare_tree_reach 25.0

# One tie cell for this many tied inputs at most
set spare_tie_inputs 24

# Targets, in um, Manhattan
set spare_reach_target 45.0
set spare_flop_reach_target 60.0
set spare_flop_leaf_target 10.0
set spare_chain_limit 800
