# decoder hierarchy
# Flat synthesis renames every gate, so the decoder alone keeps its boundary for the floorplan's fence.
select -assert-mod-count 1 itd_decode*
setattr -mod -set keep_hierarchy 1 itd_decode*
select -clear
