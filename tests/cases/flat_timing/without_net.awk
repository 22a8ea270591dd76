# ============================================================================
# without_net.awk : top parasitics with one net taken out
# ============================================================================

# The net is the one that reaches tile 0's fire_strobe pin, a wire of the
# top alone. It is found by the pin, so that the case follows a new layout,
# and the copy fails when no net reaches the pin.
BEGIN { tile = "u_tile\\[0\\]\\.u_tile"; pin = "fire_strobe" }

/^\*NAME_MAP/ { names = 1 }
/^\*D_NET/ { names = 0; inside = 1; block = ""; drop = 0 }
names && $2 == tile { tile_index = $1 }

inside {
  block = block $0 "\n"
  if ($1 == "*I" && $2 == tile_index ":" pin) {
    drop = 1
    removed = removed + 1
  }
  if ($1 == "*END") {
    if (!drop)
      printf "%s", block
    inside = 0
  }
  next
}

{ print }

END {
  if (tile_index == "" || removed != 1) {
    print "no single net reaches " tile ":" pin " in the name map" > "/dev/stderr"
    exit 1
  }
}
