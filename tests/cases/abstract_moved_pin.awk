# the first rectangle of the first signal pin, moved 0.84 um up
/^  PIN / && !moved { pin = $2 }
pin && /USE (POWER|GROUND)/ { pin = "" }
pin && !moved && $1 == "RECT" {
  printf "        RECT  %s %s %s %s ;\n", $2, $3 + 0.84, $4, $5 + 0.84
  moved = 1
  next
}
{ print }
