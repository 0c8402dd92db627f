#!/usr/bin/env bash
# ===========================================================================
# equiv.sh: eqcheck of a level's netlist against the RTL
# ===========================================================================

set -euo pipefail

threads=4
wall=3600
boxes=
boxlib=
clocks=clk
constants=scan_en
resets=
for word in "$@"; do
    case "$word" in
        top=*|netlist=*|work=*|stages=*|rtl=*|libdir=*|macros=*|threads=*|wall=*|boxes=*|boxlib=*|clocks=*|constants=*|resets=*)
            declare "${word%%=*}=${word#*=}" ;;
        *)
            echo "equiv.sh: unknown word '$word'" >&2; exit 2 ;;
    esac
done
for key in top netlist work stages rtl libdir macros; do
    if [ -z "${!key:-}" ]; then echo "equiv.sh: $key= is missing" >&2; exit 2; fi
done

root=$(pwd -P)
netlist=$(realpath "$netlist")
stages=$(realpath "$stages")
sources=()
for file in $rtl; do sources+=("$(realpath "$file")"); done

# Layout repair may add RVT cells, so all three flavours are read
libraries=()
for flavour in LVT SLVT RVT; do
    libraries+=("$libdir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz"
                "$libdir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz"
                "$libdir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz"
                "$libdir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz"
                "$libdir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib")
done
for macro in $macros; do libraries+=("$libdir/$macro.lib"); done
for view in $boxlib; do libraries+=("$(realpath "$view")"); done
blackboxes=()
for box in $boxes; do blackboxes+=(--blackbox "$box"); done

# eqcheck refuses a path through a link and inputs in its own folder, so the
# job runs in the physical folder with its inputs one level below.
mkdir -p "$work"
cd "$work"
work=$(pwd -P)
rm -rf in report.json eqcheck.log
mkdir in

# ---------------------------------------------------------------------------
# Reference and netlist copy
# ---------------------------------------------------------------------------

# Scan outputs are stitched only in layout, so they leave both designs, and
# scan_en is held low: the comparison is in functional mode.
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libraries[@]}") "${blackboxes[@]}" \
    --remove-port scan_out --findings in/ref.findings -o in/ref.v \
    "${sources[@]}" > ref.log 2>&1 || { tail -20 ref.log; exit 1; }

python3 "$root/tools/drop_outputs.py" "$netlist" "$top" scan_out -o in/net.v
cp -r "$stages" in/stages

# An x, an undriven net or a full or parallel case in the RTL may take any
# value, and the netlist is free to have chosen one.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)[[:space:]]' in/ref.findings; then
    golden_x=dont_care
    echo "equiv.sh: the reference holds free values, compared under golden_x: dont_care"
    grep -E '^(x|undriven|full_case|parallel_case)[[:space:]]' in/ref.findings | head -20
fi

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------

quoted=$(printf "'%s', " "${libraries[@]}")
clock_list=$(printf "'%s', " $clocks)
constant_list=$(printf "%s: 0, " $constants)

# With a second clock the clock rule is off and registers beside both clocks
# are compared at best effort, so glitches and crossings between the domains
# are left to the crossing checks.
clock_rules=
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then clock_rules=$'control_rule: off\ncrossings: best_effort'; fi

# Registers that no reset names may start in states that the other design
# lacks, so a design with several resets names them, active low. They are
# held for four ticks, which covers the two-stage reset synchronizers.
reset_rule=
if [ -n "$resets" ]; then
    reset_rule=$'reset: {'"$(printf "%s: 0, " $resets | sed 's/, $//')"$'}\nreset_cycles: 4'
fi
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clock_list%, }]
constants: {${constant_list%, }}
$clock_rules
$reset_rule
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

set +e
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
set -e
grep -E 'Verdict|difference|refused' eqcheck.out | tail -5
echo "equiv.sh: eqcheck exit $status in $work"
# Only a proof passes: 1 is a difference, 2 no answer within the budget
exit $status
