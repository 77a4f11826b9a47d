#!/bin/bash
# bash tools/mutant_proof.sh NAME RTL_DIR OUT_DIR, from the project root, with MUTANT_PROOF_LIBS and
# MUTANT_PROOF_THREADS set by tools/mutant_proofs.mk. Exits 0 only on a proof of equivalence, 1 on a
# difference and 2 without an answer.
set -euo pipefail

name=$1
rtl=$(realpath "$2")
out=$3
root=$(pwd)
patch_name=$name

# unit of each proof
port_logic="cpb_ingress cpb_write_gearbox cpb_allocator cpb_read_scheduler cpb_egress_gearbox cpb_credit_ledger"
top=cpb_top
boxes=""
clocks="ck_root hclk tck"
resets="rst_n: 0, hresetn: 0"
held="scan_en scan_mode"
unset_registers=fixed
wrappers=""
engine=equivalence
mutant_options=""
case $name in
  phase_mismatch_low)
    boxes="$port_logic cpb_flit_buffer cpb_regs cpb_cfg_cdc cpb_lt_pipe" ;;
  phase_error_low|phase_sync3_stage1)
    top=cpb_cfg_cdc
    clocks="clk_root clk_ahb"
    resets="root_rst_n: 0, ahb_rst_n: 0"
    held="phase_mismatch[0] phase_mismatch[1] phase_mismatch[2] phase_mismatch[3]"
    unset_registers=coupled ;;
  phase_clear_decode|addr_reset)
    top=cpb_regs
    clocks="clk"
    resets="rst_n: 0"
    held="phase_error[0] phase_error[1] phase_error[2] phase_error[3]" ;;
  addr_reset_read|addr_capture_read)
    top=cpb_regs_read_phase
    clocks="clk"
    resets="rst_n: 0"
    held=""
    wrappers="$root/tests/cases/mutants/cpb_regs_read_phase.sv" ;;
  seen_hold)
    boxes="cpb_ingress cpb_write_gearbox cpb_read_scheduler cpb_egress_gearbox cpb_credit_ledger cpb_flit_buffer cpb_regs" ;;
  init_vc_flip)
    boxes="cpb_flit_buffer cpb_regs cpb_cfg_cdc cpb_lt_pipe" ;;
  seen_hold_miter|seen_set_early_miter)
    patch_name=${name%_miter}
    engine=miter
    boxes="cpb_ingress cpb_write_gearbox cpb_read_scheduler cpb_egress_gearbox cpb_credit_ledger cpb_flit_buffer cpb_regs cpb_lt_pipe"
    clocks="ck_root hclk"
    resets="rst_n hresetn" ;;
  init_vc_flip_miter|init_vc_early_miter)
    patch_name=${name%_miter}
    engine=miter
    top=cpb_port
    mutant_options="-G MUTANT=1"
    boxes="cpb_write_gearbox"
    clocks="ck_root"
    resets="rst_sync_n" ;;
  *)
    echo "mutant_proof: no proof named $name" >&2
    exit 2 ;;
esac

# mutated copy
rm -rf "$out"
mkdir -p "$out/in" "$out/mutant"
out=$(realpath "$out")
cp "$rtl"/*.sv "$out/mutant/"
patch -d "$out/mutant" -p1 --no-backup-if-mismatch -s < "$root/tests/cases/mutants/$patch_name.patch"

files=$(python3 -c 'import json, os; print(" ".join(os.path.basename(f) for f in json.load(open("designs/cpb_top_eco1.json"))["files"]))')
golden_files=""
mutant_files=""
for file in $files; do
  golden_files="$golden_files $rtl/$file"
  case " $boxes " in
    *" ${file%.sv} "*) ;;
    *) mutant_files="$mutant_files $out/mutant/$file" ;;
  esac
done
golden_files="$golden_files $wrappers"
mutant_files="$mutant_files $wrappers"

if [ "$engine" = miter ]; then
  MITER_RTL=$rtl MITER_TOP=$top MITER_BOXES=$boxes MITER_CLOCKS=$clocks MITER_RESETS=$resets MITER_HELD=$held \
    MITER_MUTANT_OPTIONS=$mutant_options MITER_FILES="$golden_files" MITER_MUTANT_FILES="$mutant_files" \
    exec bash "$root/tools/mutant_miter.sh" "$name" "$out"
fi

# golden: the patched RTL as the reference writer gives it
box_options="--blackbox fakeregfile_128x64"
for box in $boxes; do
  box_options="$box_options --blackbox $box"
done
gatesyn ref --top $top $(printf -- '--lib %s ' $MUTANT_PROOF_LIBS) $box_options \
  -o "$out/in/golden.v" $golden_files "$rtl/fakeregfile_128x64.sv" > "$out/golden.log" 2>&1

# candidate: the mutated copy in Yosys's gate cells, with the same black boxes. The checker takes no
# x in a candidate, so undriven and undefined bits are tied to 0, and golden_x: free then fails a
# proof wherever an x of the golden reaches a compared point.
cat > "$out/candidate.ys" <<EOF
read_verilog -sv -lib $root/tb/cells/asap7_cells.sv
read_verilog -lib $out/in/golden.v.boxes
read_slang $mutant_files --top $top
hierarchy -top $top
proc
flatten
opt_dff -nodffe -nosdff
memory -nomap
memory_map
opt_clean
techmap
opt_clean
setundef -zero -undriven
write_verilog -noattr -noexpr $out/in/candidate.v
EOF
TMPDIR=/tmp yosys -q -l "$out/candidate.log" "$out/candidate.ys"

# job
quoted() { printf "'%s', " "$@" | sed 's/, $//'; }
{
  echo "input_paths:"
  echo "  - ['in/golden.v', 'in/golden.v.boxes']"
  echo "  - ['in/candidate.v', 'in/golden.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(quoted $MUTANT_PROOF_LIBS)]"
  echo "mode: reset"
  echo "reset: {$resets}"
  echo "reset_cycles: 16"
  echo "settle_on: each_clock"
  echo "unset_registers: $unset_registers"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "fine_cells: both"
  echo "clock: [$(quoted $clocks)]"
  echo "control_rule: off"
  if [ -n "$held" ]; then
    echo "constants: {$(printf "'%s': 0, " $held | sed 's/, $//')}"
  fi
  echo "budget_wall_s: 900"
  echo "threads: $MUTANT_PROOF_THREADS"
  echo "report_json: report.json"
} > "$out/job.yaml"

cd "$out"
status=0
eqcheck --config job.yaml > equivalence.log 2>&1 || status=$?
grep 'Verdict' equivalence.log | tail -1 | sed "s/^.*Verdict: /$name: /" > verdict.txt
cat verdict.txt
exit $status
