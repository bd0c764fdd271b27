#!/usr/bin/env bash
# ===========================================================================
# xprop_sim.sh : four-state reset simulation of the RTL top
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# An optional patch is applied to a copy of the RTL (the bad input)
patch_file=${1:-}
work=${XPROP_WORK:-build/checks/xprop_sim}
rm -rf "$work"
mkdir -p "$work"
cp -r "${XPROP_RTL:-rtl}" "$work/rtl"
if [ -n "$patch_file" ] && ! patch -s -d "$work" -p1 < "$patch_file"; then
  echo "xprop-sim: FAIL, $patch_file does not apply to the RTL"
  exit 1
fi

rtl_files=("$work"/rtl/ddc_pkg.sv "$work"/rtl/lib/*.sv "$work"/rtl/tile/*.sv "$work"/rtl/top/*.sv)
models=(sim/models/*.sv)

# Icarus first, on the RTL as written
if iverilog -g2012 -o "$work/xprop.vvp" -s xprop_tb "${rtl_files[@]}" "${models[@]}" tests/xprop_tb.sv \
     > "$work/iverilog_rtl.log" 2>&1; then
  echo "xprop-sim: Icarus reads the RTL as written"
else
  # Icarus 13 stops at the unpacked array parameters of tile_window.sv and
  # then at variable indices into multi-dimensional packed arrays. The
  # flow's own front end (Yosys with slang) then elaborates the RTL into
  # plain Verilog, with processes lowered and nothing optimized, so every
  # register and its reset stay as written.
  echo "xprop-sim: Icarus does not read the RTL, first errors:"
  grep -m 4 -E "error|sorry" "$work/iverilog_rtl.log" | sed 's/^/  /'
  echo "xprop-sim: simulating the RTL as elaborated by Yosys with slang"
  if ! yosys -m slang -q -l "$work/yosys.log" -p "
      read_slang --keep-hierarchy --top lagoon_ddc \
        --blackboxed-module fakeram_256x64 --blackboxed-module fakeram7_64x256 \
        ${rtl_files[*]} ${models[*]}
      hierarchy -top lagoon_ddc
      proc
      write_verilog -noattr $work/lagoon_ddc_elaborated.v" > /dev/null 2>&1; then
    tail -n 5 "$work/yosys.log"
    echo "xprop-sim: FAIL, the RTL does not elaborate"
    exit 1
  fi
  if ! iverilog -g2012 -o "$work/xprop.vvp" -s xprop_tb "$work/lagoon_ddc_elaborated.v" "${models[@]}" \
       tests/xprop_tb.sv > "$work/iverilog.log" 2>&1; then
    head -n 20 "$work/iverilog.log"
    echo "xprop-sim: FAIL, Icarus does not compile the elaborated RTL"
    exit 1
  fi
fi

vvp -n "$work/xprop.vvp" > "$work/sim.log" 2>&1
status=$?
grep "^xprop-sim:" "$work/sim.log"
if [ $status -ne 0 ] || ! grep -q "^xprop-sim: pass" "$work/sim.log"; then
  grep -q "^xprop-sim: FAIL" "$work/sim.log" || { tail -n 10 "$work/sim.log"; echo "xprop-sim: FAIL, the simulation ended without a verdict"; }
  exit 1
fi
