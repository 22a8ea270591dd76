# ============================================================================
# without_net.awk : top parasitics with one net taken out
# ============================================================================

# The net is the fire strobe into tile 0 (net3174 of the routed top), a
# wire that lies in the top's file alone. The copy fails when the name map
# does not hold it, so that a new layout cannot turn the case into a pass.
BEGIN { net = "net3174" }

/^\*NAME_MAP/ { names = 1 }
/^\*D_NET/ { names = 0; skip = ($2 == index_of) }
names && $2 == net { index_of = $1 }

!skip { print }
/^\*END/ { skip = 0 }

END {
  if (index_of == "") {
    print "net " net " is not in the name map" > "/dev/stderr"
    exit 1
  }
}
