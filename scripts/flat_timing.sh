#!/usr/bin/env bash
# Flat timing and clock insertion
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/flat_timing.sh [--clocks] [--level ptd_top|ptd_sc] [--modes MODES] [--corners CORNERS]
       [--sc-stage STAGE] [--top-stage STAGE] [--no-parasitics]
Without --clocks it times every mode at the slow and fast corners. With --clocks it measures the clock
insertion and skew of every sink in the full and half modes at the slow corner. A stage other than final
is read from build/LEVEL/STAGE.odb, which has no parasitics, so it needs --no-parasitics."
script=flat_timing
level=ptd_top
modes=
corners=
sc_stage=final
top_stage=final
parasitics=1
while [ $# -gt 0 ]; do
  case $1 in
    --clocks) script=clock_insertion ;;
    --level) level=$2; shift ;;
    --modes) modes=$2; shift ;;
    --corners) corners=$2; shift ;;
    --sc-stage) sc_stage=$2; shift ;;
    --top-stage) top_stage=$2; shift ;;
    --no-parasitics) parasitics=0 ;;
    *) echo "$usage"; exit 2 ;;
  esac
  shift
done
if [ "$level" != ptd_top ] && [ "$level" != ptd_sc ]; then
  echo "$usage"
  exit 2
fi
if [ "$script" = flat_timing ]; then
  modes=${modes:-full half shift}
  corners=${corners:-slow fast}
  out=build/timing/flat_$level
else
  modes=${modes:-full half}
  corners=${corners:-slow}
  out=build/timing/clocks_$level
fi
mkdir -p "$out/logs"
rm -f "$out"/*.tsv "$out"/reference_*.txt
if [ "$parasitics" -eq 0 ]; then
  echo "$script: run without parasitics, so its figures are NOT sign-off figures"
fi

# Take the Liberty lists from the Makefile, which keeps them for the flow.
libraries=$(printf 'timing-libs:\n\t@echo "$(CELL_LIBS)"\n\t@echo "$(FAST_CELL_LIBS)"\n\t@echo "$(SRAM_LIB)"\n' |
  make --no-print-directory -s -f Makefile -f - timing-libs) || { echo "$script: FAIL, no library lists from the Makefile"; exit 1; }
slow_libs=$(sed -n 1p <<< "$libraries")
fast_libs=$(sed -n 2p <<< "$libraries")
sram_lib=$(sed -n 3p <<< "$libraries")
if [ -z "$slow_libs" ] || [ -z "$fast_libs" ]; then
  echo "$script: FAIL, the Makefile lists no Liberty for a corner"
  exit 1
fi

# find the netlists and parasitics
inputs() {
  local name=$1 stage=$2
  if [ "$stage" = final ]; then
    netlist=build/$name/final.v
    spef=build/$name/final.spef
    return 0
  fi
  if [ "$parasitics" -eq 1 ]; then
    echo "$script: FAIL, build/$name/$stage.odb has no extracted parasitics: give --no-parasitics"
    return 1
  fi
  if [ ! -f "build/$name/$stage.odb" ]; then
    echo "$script: FAIL, build/$name/$stage.odb is missing"
    return 1
  fi
  netlist=build/timing/netlists/${name}_$stage.v
  spef=
  mkdir -p build/timing/netlists
  echo "$script: writing $netlist from build/$name/$stage.odb"
  IN_ODB=build/$name/$stage.odb OUT_NETLIST=$netlist openroad -no_init -no_splash -threads 4 -exit /dev/stdin \
    > build/timing/netlists/${name}_$stage.log 2>&1 <<'EOF' || { echo "$script: FAIL, see build/timing/netlists/${name}_$stage.log"; return 1; }
read_db $::env(IN_ODB)
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUT_NETLIST)
EOF
}
inputs ptd_sc "$sc_stage" || exit 1
sc_netlist=$netlist
sc_spef=$spef
top_netlist=
top_spef=
if [ "$level" = ptd_top ]; then
  inputs ptd_top "$top_stage" || exit 1
  top_netlist=$netlist
  top_spef=$spef
fi

# The top's port budgets count from its own reference registers, which a session on the top's layout
# with the partitions by their Liberty finds as the top's own timing does (scripts/port_reference.tcl).
references() {
  local mode=$1 corner=$2 libs=$3 file=$4 odb spef=
  if [ "$top_stage" = final ]; then
    odb=build/ptd_top/final.odb
    spef=build/ptd_top/final.spef
  else
    odb=build/ptd_top/$top_stage.odb
  fi
  rm -f "$file"
  echo "$script: reference registers of ptd_top $mode $corner from $odb"
  env IN_ODB=$odb SPEF=$spef "LIB_FILES=$libs $sram_lib build/ptd_sc/ptd_sc_$corner.lib" \
    SDC=constraints/ptd_top_$mode.sdc MODE=$mode CORNER=$corner OUT=$file \
    timeout 20m openroad -no_init -no_splash -threads 4 -exit scripts/port_reference.tcl \
    > "$out/logs/reference_${mode}_$corner.log" 2>&1
  local status=$?
  grep "^port_reference:" "$out/logs/reference_${mode}_$corner.log"
  if [ $status -ne 0 ] || [ ! -s "$file" ]; then
    echo "$script: FAIL, no reference registers for $mode $corner (status $status, log $out/logs/reference_${mode}_$corner.log)"
    return 1
  fi
}

# Run one sta session per mode and corner, because several corners in one session mix clock latencies.
failed=0
tables=()
for mode in $modes; do
  for corner in $corners; do
    libs=$slow_libs
    [ "$corner" = fast ] && libs=$fast_libs
    log=$out/logs/${mode}_$corner.log
    reference_file=
    if [ "$script" = flat_timing ] && [ "$level" = ptd_top ]; then
      reference_file=$out/reference_${mode}_$corner.txt
      if ! references "$mode" "$corner" "$libs" "$reference_file"; then
        tables+=("$out/${mode}_$corner.tsv")
        failed=1
        continue
      fi
    fi
    echo "$script: start $level $mode $corner (log $log)"
    env LEVEL=$level MODE=$mode CORNER=$corner PARASITICS=$parasitics "LIB_FILES=$libs" SRAM_LIB=$sram_lib \
      SC_NETLIST=$sc_netlist SC_SPEF=$sc_spef TOP_NETLIST=$top_netlist TOP_SPEF=$top_spef \
      SDC=constraints/${level}_$mode.sdc OUT_DIR=$out REFERENCE_FILE=$reference_file \
      timeout 30m sta -no_init -no_splash -threads 4 -exit scripts/$script.tcl 2>&1 | tee "$log" |
      grep --line-buffered "^flat_timing:\|^clock_insertion:\|^Error"
    status=${PIPESTATUS[0]}
    tables+=("$out/${mode}_$corner.tsv")
    if [ $status -ne 0 ] || [ ! -f "$out/${mode}_$corner.tsv" ]; then
      echo "$script: FAIL, session $mode $corner ended with status $status"
      failed=1
    fi
  done
done

# print the summary
echo
if [ "$script" = flat_timing ]; then
  echo "flat timing of $level, slack in ps$([ "$parasitics" -eq 0 ] && echo ', WITHOUT PARASITICS, not sign-off figures')"
  header='mode\tcorner\tcheck\tWNS\tTNS\tfailing\tcrossing WNS\tcrossing\tworst crossing path\n'
  misses=$(cat "${tables[@]}" 2>/dev/null | awk -F'\t' '$4 ~ /^-[0-9]/ || $6 > 0 || $7 ~ /^-[0-9]/' | wc -l)
else
  echo "clock insertion from the clock pins of $level, ps$([ "$parasitics" -eq 0 ] && echo ', WITHOUT PARASITICS, not sign-off figures')"
  header='level\tmode\tcorner\tclock\tfrom\tsinks timed\tsinks in netlist\tmin\tmax\tmean\tskew\tskew derated\tderated, shared path credited\tinsertion limit\tskew limit\tresult\n'
  misses=$(cat "${tables[@]}" 2>/dev/null | awk -F'\t' '$NF != "pass"' | wc -l)
fi
echo "fakeregfile_128x64 has only a typical view, which every corner uses, so figures through the SRAMs are estimates"
{
  printf "$header"
  cat "${tables[@]}" 2>/dev/null
} | column -t -s $'\t'
if [ "$misses" -ne 0 ]; then
  echo "$script: FAIL, $misses rows outside their limits"
  failed=1
fi
if [ "$failed" -ne 0 ]; then
  echo "$script: FAIL"
  exit 1
fi
echo "$script: pass$([ "$parasitics" -eq 0 ] && echo ', without parasitics')"
