#!/bin/sh
# Equivalence of one level's last netlist with its RTL, as tools/equiv.mk calls it
set -eu
work=$EQUIV_DIR/$LEVEL
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET:-540}

# The checker refuses any path through a symbolic link
case $work in /*) ;; *) echo "equiv: EQUIV_DIR must be absolute" >&2; exit 1 ;; esac
[ "$(realpath -m "$work")" = "$work" ] || { echo "equiv: $work goes through a link" >&2; exit 1; }
[ -f "$DB" ] || { echo "equiv: no database $DB" >&2; exit 1; }
[ -f "$STAGES/hints.lec" ] || { echo "equiv: no synthesis stages in $STAGES" >&2; exit 1; }
stages=$(realpath "$STAGES")

rm -rf "$work"
mkdir -p "$work/in"

# Slow-corner views, the SRAM last
lib_dir=$(realpath "$PLATFORM_DIR/lib/NLDM")
libraries=""
for vt in LVT RVT SLVT; do
  for group in INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
               AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    libraries="$libraries $lib_dir/asap7sc7p5t_$group"
  done
done
libraries="$libraries $lib_dir/fakeram_256x64.lib"

# Netlist from the layout, without scan outputs and pinless cells
EQUIV_DB=$(realpath "$DB") EQUIV_NETLIST=$work/in/place.v ${PNR:-laypnr -exit} tools/equiv/write_netlist.tcl > "$work/netlist.log" 2>&1 \
  || { tail -20 "$work/netlist.log"; exit 1; }
python3 tools/equiv/prepare_netlist.py "$work/in/place.v" "$work/in/net.v" --top "$DESIGN" \
  --remove-port scan_out ${BREAK:+--break-gate} ${REGISTERS:+--registers "$REGISTERS" --reference "$REFERENCE"}

# Reference from the RTL
${SYNTH_TOOL:-gatesyn} ref --threads "$threads" --top "$DESIGN" ${BLACKBOX:+--blackbox $BLACKBOX} $(printf -- '--lib %s ' $libraries) \
  --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# Job
liberty=$(printf "'%s', " $libraries)
clocks=$(printf "'%s', " $CLOCKS)
sed -e "s|@DESIGN@|$DESIGN|" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@CLOCKS@|${clocks%, }|" \
    -e "s|@CONTROL_RULE@|$CONTROL_RULE|" -e "s|@STAGES@|$stages|" \
    -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" tools/equiv/job.yaml.in > "$work/job.yaml"

# Only exit 0 is a proof; 2 is no answer and fails like a difference
status=0
(cd "$work" && ${EQUIV_TOOL:-eqcheck} --config job.yaml > eqcheck.out 2>&1) || status=$?
grep -m1 'Verdict:' "$work/eqcheck.out" || tail -5 "$work/eqcheck.out"
if [ -n "${BREAK:-}" ]; then
  [ $status -eq 1 ] || { echo "equiv: $LEVEL: the broken netlist was not found different (exit $status)" >&2; exit 1; }
  echo "equiv: $LEVEL: broken netlist found different, as it must be"
elif [ -n "${DIFFERENT:-}" ]; then
  [ $status -eq 1 ] || { echo "equiv: $LEVEL: the netlist was not found different (exit $status)" >&2; exit 1; }
  echo "equiv: $LEVEL: found different, as it must be"
else
  [ $status -eq 0 ] || { echo "equiv: $LEVEL: no proof (exit $status), see $work/eqcheck.out" >&2; exit 1; }
fi
