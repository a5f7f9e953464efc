#!/usr/bin/env bash
set -euo pipefail
target=$(realpath -m "${1:-$(dirname "$0")/..}")
cd "$(dirname "$0")/.."

work=build/reset_x
cells=$work/cells
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
bench=tests/reset_x/reset_x_tb.v
memories="tb/fakeram_256x64.v tb/fakeram_32x46.v"

for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || { echo "RESET_X FAIL: no $tool"; exit 1; }
done
mkdir -p $work

# SOURCES
# A folder holds the RTL files that design.json names, such as a patched copy of the project. A database
# gives its netlist through OpenROAD, without taps, fill and decap.
if [ -d "$target" ]; then
  name=rtl
  sources=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open('design.json'))['files']))" "$target")
elif [[ "$target" == *.odb ]]; then
  name=netlist
  command -v openroad >/dev/null || { echo "RESET_X FAIL: no openroad"; exit 1; }
  test -f "$target" || { echo "RESET_X FAIL: no database $target"; exit 1; }
  cat > $work/write_netlist.tcl <<EOF
read_db $target
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[\$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $work/netlist.v
EOF
  openroad -no_init -no_splash -threads 1 -exit $work/write_netlist.tcl > $work/write_netlist.log 2>&1 \
    || { echo "RESET_X FAIL: write_verilog from $target, see $work/write_netlist.log"; exit 1; }
  sources=$work/netlist.v
elif [ -f "$target" ]; then
  name=netlist
  sources=$target
else
  echo "RESET_X FAIL: no RTL folder, netlist or database $target"
  exit 1
fi
for file in $sources $bench $memories; do
  test -f "$file" || { echo "RESET_X FAIL: missing $file"; exit 1; }
done

# CELL MODELS
# The kit ships RVT models only. The LVT and SLVT cells have the same functions, so their models are
# renamed copies, without the shared primitives.
if [ $name = netlist ]; then
  rm -rf $cells
  mkdir -p $cells
  for file in $kit/asap7sc7p5t_*.v $kit/empty.v; do
    test -f "$file" || { echo "RESET_X FAIL: missing cell models in $kit"; exit 1; }
    base=$(basename "$file" .v)
    cp "$file" $cells/$base.v
    for flavour in L SL; do
      awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' "$file" \
        | sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > $cells/${base}_$flavour.v
    done
  done
  models=$(ls $cells/*.v)
else
  models=
fi

# BUILD AND RUN
# Icarus cannot model the edge-sensitive ifnone paths of the sequential cells; delays are not used.
log=$work/$name.log
iverilog -g2005 -o $work/$name.vvp -s reset_x_tb $bench $sources $models $memories > $work/$name.build.log 2>&1 || {
  grep -v "sorry: ifnone" $work/$name.build.log | head -20
  echo "RESET_X FAIL: build of $target"
  exit 1
}
timeout 1800 vvp -n $work/$name.vvp > $log 2>&1 || true
grep "^RESET_X" $log || true
if [ "$(grep -c '^RESET_X PASS$' $log)" != 1 ] || grep -q "^RESET_X FAIL" $log; then
  echo "RESET_X FAIL: $target, see $log"
  exit 1
fi
echo "RESET_X PASS: $target"
