# judges one random run's log; prints its counts and then pass or FAIL with the reasons

/^COUNT seed / {
  seen["seed"] = 1
  if ($3 != seed) {
    reasons = reasons sprintf("; ran seed %s", $3)
  }
}

/^COUNT halo_(xm|xp|ym|yp) offered [0-9]+ accepted [0-9]+ expected [0-9]+$/ {
  link = substr($2, 6)
  seen[link] = 1
  counts[link] = $4 "/" $6
  if ($4 != $6 || $6 != $8) {
    reasons = reasons sprintf("; %s offered %s and accepted %s of %s", $2, $4, $6, $8)
  }
}

/^COUNT out sent [0-9]+ accepted [0-9]+ expected [0-9]+$/ {
  seen["out"] = 1
  counts["out"] = $4 "/" $6
  beats = $8
  if ($4 != $6 || $6 != $8) {
    reasons = reasons sprintf("; output sent %s and accepted %s of %s", $4, $6, $8)
  }
}

/^COUNT points compared [0-9]+ mismatched [0-9]+ expected [0-9]+$/ {
  seen["points"] = 1
  compared = $4
  mismatched = $6
  points = $8
  if ($4 != $8 || $6 != 0) {
    reasons = reasons sprintf("; %s points compared, %s mismatched, of %s", $4, $6, $8)
  }
}

/^COUNT first mismatch / {
  seen["first"] = 1
  if ($4 != "none") {
    reasons = reasons "; first mismatch at " substr($0, 22)
  }
}

/^run ends at .* cycle [0-9]+,/ {
  cycles = $7
  sub(/,/, "", cycles)
}

/BENCH FAIL/ {
  failures++
}

/%Error|%Fatal|Assertion failed|[Ss]egmentation fault/ {
  errors++
}

!/^- / && NF > 0 {
  last = $0
}

END {
  if (status == 124) {
    reasons = reasons sprintf("; no end within %s s", limit)
  }
  else if (status != 0) {
    reasons = reasons sprintf("; simulator exit status %s", status)
  }
  split("seed xm xp ym yp out points first", names, " ")
  for (i = 1; i <= 8; i++) {
    if (!(names[i] in seen)) {
      reasons = reasons sprintf("; no count line for %s", names[i])
    }
  }
  if (points != 8 * beats) {
    reasons = reasons sprintf("; %s points expected for %s beats", points, beats)
  }
  if (failures > 0) {
    reasons = reasons sprintf("; %d BENCH FAIL lines", failures)
  }
  if (errors > 0) {
    reasons = reasons sprintf("; %d simulator errors", errors)
  }
  if (last != "BENCH PASS") {
    reasons = reasons "; last line is not BENCH PASS"
  }
  sub(/^; /, "", reasons)
  printf "%-11s %-11s %-11s %-11s %-11s %-9s %-10s %-7s\t%s\n", counts["xm"], counts["xp"], counts["ym"], counts["yp"],
    counts["out"], compared, mismatched, cycles, reasons == "" ? "pass" : "FAIL: " reasons
}
