#!/bin/sh
# ============================================================================
# clock_tree_sharing.sh : SRAM and tile clock pins on the top tree
# ============================================================================

# Not written yet: it needs a top with a clock tree to be written against.
# Until then it fails, with or without a tree.
results=$1

tree=""
for stage in 6_final 5_route 4_cts; do
  if [ -f "$results/$stage.odb" ]; then
    tree=$results/$stage.odb
    break
  fi
done

if [ -z "$tree" ]; then
  echo "FAIL  clock_tree_sharing: not yet run, the top has no clock tree in $results"
else
  echo "FAIL  clock_tree_sharing: not yet run, the check of $tree is still to be written"
fi
exit 1
