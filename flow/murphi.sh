#!/bin/sh
# flow/murphi.sh OUTDIR: check each model, then each fault switch, which must give an error
set -eu
out=$1
mkdir -p "$out"
status=0

check() {
  name=$1 source=$2 expect=$3
  rumur "$source" --threads 2 --output "$out/$name.c" > "$out/$name.rumur.log" 2>&1
  gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  result=0
  timeout 1800 "$out/$name" > "$out/$name.log" 2>&1 || result=$?
  if [ "$result" -eq 124 ]; then
    echo "$name: time-out"; status=1; return
  fi
  if grep -q "No error found" "$out/$name.log"; then found=none
  elif grep -q "error(s) found" "$out/$name.log"; then found=error
  else echo "$name: no verdict"; status=1; return
  fi
  states=$(grep -o "[0-9]* states, [0-9]* rules fired in [0-9]*s" "$out/$name.log" | tail -1)
  reason=$(sed -n '/error trace for the error:/{n;n;p;q}' "$out/$name.log" | sed 's/.*: //; s/^[[:space:]]*//')
  if [ "$found" = "$expect" ]; then echo "$name: $found as expected, $states${reason:+, $reason}"
  else echo "$name: $found, expected $expect${reason:+, $reason}"; status=1
  fi
}

for model in formal/*.m; do
  base=$(basename "$model" .m)
  check "$base" "$model" none
  for switch in $(sed -n 's/^  \([A-Z_]*\): false;.*/\1/p' "$model"); do
    sed "s/^  $switch: false;/  $switch: true;/" "$model" > "$out/${base}_$switch.m"
    check "${base}_$switch" "$out/${base}_$switch.m" error
  done
done
exit $status
