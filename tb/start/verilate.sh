#!/bin/sh
# Verilator build of the bench on an RTL, for runs from chosen power-up states
#
# verilate.sh OUT_DIR FILE... builds OUT_DIR/bench. The flags are those that
# the bench is built with for sign-off, with every variable given its own
# initial value at run time (+verilator+rand+reset+1 for all ones, +2 with
# +verilator+seed+N for a random start). The bench's long initial blocks
# land in one very large C++ file, which is compiled without optimization,
# as the rest of the model is at -O1; at -O1 that one file alone takes more
# than 40 minutes.
set -eu
out=$1
shift
rm -rf "$out"
mkdir -p "$out"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --top-module pcc_tb -o bench \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  --Mdir "$out" -Itb "$@" > "$out/verilator.log" 2>&1 || { tail -n 20 "$out/verilator.log"; exit 1; }

# Move C++ files over 10 MB from the optimized class to the unoptimized one
classes=$(ls "$out"/*_classes.mk)
large=$(find "$out" -maxdepth 1 -name '*.cpp' -size +10M -exec basename {} .cpp \;)
for name in $large; do
  grep -q "^  $name \\\\$" "$classes" || { echo "verilate.sh: $name is not listed in $classes"; exit 1; }
  sed -i "/^  $name \\\\$/d" "$classes"
  printf 'VM_CLASSES_SLOW += %s\n' "$name" >> "$classes"
  echo "verilate.sh: $name.cpp compiled without optimization"
done
make -s -C "$out" -f Vpcc_tb.mk -j "${JOBS:-4}" OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW= OBJCACHE= > "$out/compile.log" 2>&1 \
  || { tail -n 20 "$out/compile.log"; exit 1; }
test -x "$out/bench"
