#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh  Flat timing session of one corner and mode
# ============================================================================
set -euo pipefail

usage() {
    cat <<'EOF'
usage: flat_timing.sh --engine FILE --slice FILE --corner SS|FF --mode func|shift --out DIR
                      (--engine-spef FILE --slice-spef FILE | --estimate-spef | --no-spef)
                      [--report-only] [--unannotated-limit N] [--threads N] [--export-only]

FILE is a netlist (.v) or a database (.odb), whose netlist is written into DIR first.
--estimate-spef estimates each database's parasitics from placement instead.
EOF
    exit 2
}

log=/dev/null

fail() {
    echo "FLAT TIMING ERROR: $*" | tee -a "$log"
    exit 1
}

# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}

engine="" slice="" corner="" mode="" out=""
engine_spef="" slice_spef="" parasitics=""
report_only=0 unannotated_limit=10 threads=1 export_only=0

while [ $# -gt 0 ]; do
    case $1 in
        --engine)            engine=$2; shift ;;
        --slice)             slice=$2; shift ;;
        --corner)            corner=$2; shift ;;
        --mode)              mode=$2; shift ;;
        --out)               out=$2; shift ;;
        --engine-spef)       engine_spef=$2; parasitics=extracted; shift ;;
        --slice-spef)        slice_spef=$2; parasitics=extracted; shift ;;
        --estimate-spef)     parasitics=estimated ;;
        --no-spef)           parasitics=none ;;
        --report-only)       report_only=1 ;;
        --unannotated-limit) unannotated_limit=$2; shift ;;
        --threads)           threads=$2; shift ;;
        --export-only)       export_only=1 ;;
        *)                   usage ;;
    esac
    shift
done

[ -n "$engine" ] && [ -n "$slice" ] && [ -n "$out" ] && [ -n "$parasitics" ] || usage
[ $export_only = 1 ] || case $corner/$mode in SS/func|SS/shift|FF/func|FF/shift) ;; *) usage ;; esac
if [ $parasitics = extracted ] && { [ -z "$engine_spef" ] || [ -z "$slice_spef" ]; }; then usage; fi

started=$SECONDS
mkdir -p "$out"/netlist "$out"/liberty "$out"/parasitics "$out"/reports
out=$(cd "$out" && pwd)
log=$out/flat_timing.log
rm -f "$log"

for file in "$engine" "$slice" ${engine_spef:+"$engine_spef"} ${slice_spef:+"$slice_spef"}; do
    [ -r "$file" ] || fail "missing file $file"
done

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The cell lists are the flow's own for each level, so the session reads the
# same threshold voltages as the implementation. Of the additional files only
# the slice's SRAM is read, since the flat netlist replaces the slice abstract.
flow_list() {
    make --no-print-directory -f "$flow_home"/Makefile FLOW_HOME="$flow_home" \
        DESIGN_CONFIG="$root"/flow/$1/config.mk "print-$2" 2>/dev/null | sed -n "s/^$2: //p"
}

case $corner in
    SS) list=WC_NLDM_LIB_FILES ;;
    *)  list=BC_NLDM_LIB_FILES ;;
esac

libraries=()
if [ $export_only = 0 ]; then
    read -r -a libraries <<< "$( { flow_list acl_slice $list; flow_list acl_engine $list; flow_list acl_slice ADDITIONAL_LIBS; } \
        | tr ' ' '\n' | grep . | awk '!seen[$0]++' | tr '\n' ' ')"
    [ ${#libraries[@]} -gt 0 ] || fail "the flow gave no $list"
fi

# OpenSTA passes no rising edge through an ICG cell whose ENA or SE is held
# at 1, so in shift mode every gated register would go unclocked. The
# condition on the falling arc is taken out in a copy of each library.
timing_libraries=()
for library in "${libraries[@]}"; do
    [ -r "$library" ] || fail "missing file $library"
    case $library in *.gz) reader=(gzip -dc) ;; *) reader=(cat) ;; esac
    if "${reader[@]}" "$library" | grep 'cell (ICGx' > /dev/null; then
        copy=$out/liberty/$(basename "${library%.gz}")
        "${reader[@]}" "$library" \
            | perl -0pe 's/(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\s*/$1/g' > "$copy"
        timing_libraries+=("$copy")
    else
        timing_libraries+=("$library")
    fi
done

# ----------------------------------------------------------------------------
# Netlists from databases
# ----------------------------------------------------------------------------
# The tree builder escapes the slashes of names under a kept module. They are
# made plain, as sign-off does, so that netlist and SPEF names agree, and
# cells without signal pins (taps) are left out of the netlist.
export_database() {
    local database=$1 name=$2
    FLAT_ODB=$database FLAT_NETLIST=$out/netlist/$name.v FLAT_ESTIMATE=$out/netlist/$name.spef \
    FLAT_PARASITICS=$parasitics FLAT_RC=$flow_home/platforms/asap7/setRC.tcl \
    FLAT_UNITS=$(flow_list acl_slice WC_NLDM_LIB_FILES | awk '{ print $1 }') \
        openroad -no_init -no_splash -exit /dev/stdin > "$out"/netlist/$name.log 2>&1 <<'EOF' || fail "export of $database failed, see $out/netlist/$name.log"
# Units for the writers
read_liberty $::env(FLAT_UNITS)
read_db $::env(FLAT_ODB)
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
}
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
    set signals 0
    foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
    if {!$signals} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
if {$::env(FLAT_PARASITICS) eq "estimated"} {
    source $::env(FLAT_RC)
    estimate_parasitics -placement -spef_file $::env(FLAT_ESTIMATE)
}
EOF
}

for level in engine slice; do
    file=${!level}
    name=acl_$level
    case $file in
        *.odb)
            export_database "$file" $name
            printf -v ${level}_netlist %s "$out/netlist/$name.v"
            if [ $parasitics = estimated ]; then printf -v ${level}_spef %s "$out/netlist/$name.spef"; fi
            ;;
        *)
            if [ $parasitics = estimated ]; then fail "--estimate-spef needs a database (.odb), not $file"; fi
            printf -v ${level}_netlist %s "$file"
            ;;
    esac
done
if [ $export_only = 1 ]; then
    echo "netlists written to $out/netlist in $((SECONDS - started)) s"
    exit 0
fi

# ----------------------------------------------------------------------------
# Parasitics in OpenSTA's names
# ----------------------------------------------------------------------------
# Each layout is flat, so a slash in one of its SPEF names belongs to the
# name. OpenSTA keeps such a slash escaped, and reads the file with its own
# divider.
to_sta_names() {
    awk '
        body { gsub(/\\\//, "/"); gsub(/\//, "\\/") }
        /^\*DIVIDER/ { $0 = "*DIVIDER /" }
        /^\*(NAME_MAP|POWER_NETS|GROUND_NETS|PORTS|D_NET)/ { body = 1 }
        { print }' "$1" > "$2"
}

if [ $parasitics != none ]; then
    to_sta_names "$engine_spef" "$out"/parasitics/acl_engine.spef
    to_sta_names "$slice_spef" "$out"/parasitics/acl_slice.spef
fi

# ----------------------------------------------------------------------------
# Timing session
# ----------------------------------------------------------------------------
set +e
FLAT_CORNER=$corner \
FLAT_MODE=$mode \
FLAT_LIBS="${timing_libraries[*]}" \
FLAT_ENGINE_NETLIST=$engine_netlist \
FLAT_SLICE_NETLIST=$slice_netlist \
FLAT_ENGINE_SPEF=$out/parasitics/acl_engine.spef \
FLAT_SLICE_SPEF=$out/parasitics/acl_slice.spef \
FLAT_PARASITICS=$parasitics \
FLAT_SDC=$root/constraints/acl_engine_$mode.sdc \
FLAT_REPORT_DIR=$out/reports \
FLAT_REPORT_ONLY=$report_only \
FLAT_UNANNOTATED_LIMIT=$unannotated_limit \
FLAT_SKEW_LIMIT_PS=100 \
    sta -no_init -no_splash -threads "$threads" -exit "$root"/scripts/flat_timing.tcl > "$log" 2>&1
status=$?
set -e

sed -n '/^Flat timing of/,$p' "$log"
verdict=$(grep -E '^FLAT TIMING (PASS|FAIL|REPORTED|ERROR)' "$log" | tail -1 || true)
if [ -z "$verdict" ]; then
    tail -20 "$log"
    fail "OpenSTA stopped without a verdict (exit $status), see $log"
fi
case $verdict in
    FLAT?TIMING?PASS*|FLAT?TIMING?REPORTED*) ;;
    FLAT?TIMING?ERROR*) echo "$verdict"; [ $status -ne 0 ] || status=1 ;;
    *) [ $status -ne 0 ] || status=1 ;;
esac
echo "session time $((SECONDS - started)) s, log $log"
exit $status
