#!/bin/bash
# bash tools/mutant_miter.sh NAME OUT_DIR, called by tools/mutant_proof.sh for the proofs whose unit
# is a miter of the patched RTL and the mutated copy in OUT_DIR/mutant, proved with Yosys and ABC.
set -euo pipefail

name=$1
out=$2
root=$(pwd)
budget_s=900

# black boxes
{
  echo "read_slang $MITER_FILES $MITER_RTL/fakeregfile_128x64.sv $(printf -- '--top %s ' $MITER_BOXES)"
  echo "blackbox *"
  echo "write_verilog -noattr -blackboxes $out/in/boxes.v"
} > "$out/boxes.ys"
TMPDIR=/tmp yosys -q -l "$out/boxes.log" "$out/boxes.ys"

golden_files=""
for file in $MITER_MUTANT_FILES; do
  case $file in
    $out/mutant/*) golden_files="$golden_files $MITER_RTL/$(basename "$file")" ;;
    *) golden_files="$golden_files $file" ;;
  esac
done

# miter: box inputs are compared as outputs, and box outputs are inputs shared by both copies
{
  for side in gold gate; do
    if [ $side = gold ]; then
      files=$golden_files
      options=""
    else
      files=$MITER_MUTANT_FILES
      options=$MITER_MUTANT_OPTIONS
    fi
    echo "design -reset"
    echo "read_verilog -sv $root/tb/cells/asap7_cells.sv"
    echo "read_verilog -lib $out/in/boxes.v"
    echo "read_slang $files --top $MITER_TOP $options"
    echo "hierarchy -top $MITER_TOP"
    echo "proc"
    echo "flatten"
    echo "opt_clean"
    echo "expose -evert c:* t:cpb_* %i"
    echo "rename $MITER_TOP $side"
    echo "design -stash $side"
  done
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  echo "miter -equiv -flatten gold gate miter"
  echo "hierarchy -top miter"
  echo "write_rtlil $out/in/miter.il"
} > "$out/miter.ys"
TMPDIR=/tmp yosys -q -l "$out/miter.log" "$out/miter.ys"

# harness: every register starts at 0, the clocks run 20 rounds with the resets low, and from then
# on every input is free and the miter output is checked on every step
{
  echo "module harness;"
  echo "  reg [5:0] step = 6'd0;"
  echo "  wire rounds = step < 6'd40;"
  echo "  always @(\$global_clock) if (rounds) step <= step + 6'd1;"
  echo "  wire trigger;"
  for port in $MITER_CLOCKS $MITER_RESETS; do
    echo "  (* anyseq *) reg free_$port;"
  done
  echo "  miter u_miter ("
  for port in $MITER_CLOCKS; do
    echo "    .in_$port (rounds ? step[0] : free_$port),"
  done
  for port in $MITER_RESETS; do
    echo "    .in_$port (rounds ? 1'b0 : free_$port),"
  done
  for port in $MITER_HELD; do
    echo "    .in_$port (1'b0),"
  done
  echo "    .trigger (trigger)"
  echo "  );"
  echo "  always @* if (!rounds) assert (!trigger);"
  echo "endmodule"
} > "$out/in/harness.v"

# model with every clock sampled on the global step
cat > "$out/model.ys" <<YS
read_rtlil $out/in/miter.il
read_verilog -formal $out/in/harness.v
hierarchy -top harness
proc
flatten
memory -nomap
memory_map
opt_clean
setundef -undriven -anyseq
setundef -zero -init
memory_nordff
clk2fflogic
opt_clean
formalff -setundef -clk2ff -ff2anyinit
chformal -live -fair -cover -remove
setundef -undriven -anyseq
opt -full
techmap
opt -fast
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit -no-startoffset $out/in/model.aig
YS
TMPDIR=/tmp yosys -q -l "$out/model.log" "$out/model.ys"

# signal correspondence merges the registers that are equal in both copies, then property-directed
# reachability proves the rest
cd "$out"
start=$(date +%s)
timeout $budget_s yosys-abc -c "read_aiger in/model.aig; fold; strash; print_stats; scorr -v; print_stats; pdr -v -T $budget_s" \
  > proof.log 2>&1 || true
seconds=$(( $(date +%s) - start ))
if grep -q "Property proved" proof.log; then
  verdict="EQUIVALENT (exit 0): ABC scorr and pdr proved the miter from reset in $seconds s"
  status=0
elif grep -q "was asserted in frame" proof.log; then
  verdict="NOT-EQUIVALENT (exit 1): $(grep -m1 'was asserted in frame' proof.log)"
  status=1
else
  verdict="INCONCLUSIVE (exit 2): no answer after $seconds s of a budget of $budget_s s"
  status=2
fi
echo "$name: $verdict" > verdict.txt
cat verdict.txt
exit $status
