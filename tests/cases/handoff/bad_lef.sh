#!/bin/sh
# abstract copy with the tm_desc_valid pin left out and the block 0.216 um short
set -e
awk '
  /^  PIN tm_desc_valid$/ { skip = 1 }
  skip { if ($0 ~ /^  END tm_desc_valid$/) { skip = 0; dropped = 1 } next }
  /^  SIZE / { sub(/BY [0-9.]+/, "BY 199.584"); resized = 1 }
  { print }
  END { if (!dropped || !resized) exit 1 }
' "$1" > "$2"
