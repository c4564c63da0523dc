#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/nyanza_build/fft}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

python3 "$root/tests/unit/fft/fft_vectors.py" "$build/vectors" "$@"

verilator --binary --timing -j 2 -Wno-fatal +define+FUNCTIONAL \
  --top-module nyanza_fft_tb --Mdir "$build/obj" -o nyanza_fft_tb \
  "$root/tests/unit/fft/nyanza_fft_tb.sv" \
  "$root/rtl/nyanza_fft.sv" \
  "$root/rtl/nyanza_fft_front.sv" \
  "$root/rtl/nyanza_fft_twiddle.sv" \
  "$root/rtl/nyanza_fft_twiddle_rom.sv" \
  "$root/rtl/nyanza_fft_multiplier.sv" \
  "$root/rtl/nyanza_fft_delay.sv" \
  "$root/rtl/nyanza_fft_stage.sv" \
  "$root/rtl/nyanza_fft_butterfly.sv" \
  "$root/rtl/nyanza_clock_gate.sv" \
  "$root/rtl/nyanza_sram_256x64.sv" \
  "$root/tb/models/sg13g2_slgcp_1.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }

"$build/obj/nyanza_fft_tb" +vectors="$build/vectors"
