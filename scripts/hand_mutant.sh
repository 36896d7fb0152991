#!/usr/bin/env bash
# Hand-applied mutants
set -uo pipefail
cd "$(dirname "$0")/.."

name=${1:?usage: scripts/hand_mutant.sh design|m17|m94|m94_reset|m101|m107|m3|m111|m112|drain3}
root=$(pwd)
work=${HAND_MUTANT_WORK:-build/hand_mutants}/$name
runs=("test=workload" "test=small" "test=stalls +seed=3" "test=packets_idle" "test=packets_hold" "test=errors"
      "test=size_error" "test=reset +seed=5" "test=first" "test=seam_invalid_lane" "test=seams" "test=scan_clock")

# Replace one text exactly once in a file of the copy
edit() {
    python3 - "$@" <<'PY' || { echo "hand_mutant: $name does not apply to $1"; exit 2; }
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, 'w').write(text.replace(old, new))
PY
}

# Copy the sources
rm -rf "$work"
mkdir -p "$work"
cp -r rtl tb "$work/"
cd "$work"

# Apply the mutant
# Numbers are those of the sign-off mutant runs; a mutant drawn in one instance is applied in every instance of its module.
case $name in
    design) ;;
    m17)
        edit rtl/face/select_wta.sv \
            ".enable((phase_hot[2] && output_tag.proper && output_tag.column[1:0] == 2'(k)) || reset)," \
            ".enable(((k == 1 ? 1'b1 : (phase_hot[2] && output_tag.proper)) && output_tag.column[1:0] == 2'(k)) || reset)," ;;
    m94)
        edit rtl/face/aggregate_row.sv \
            $'      else if (write_now)\n        write_pending <= 1\'b0;' \
            $'      else if (write_now)\n        write_pending <= (DIRECTION == 0) ? 1\'b1 : 1\'b0;' ;;
    m101)
        sed -e 's/^module seam_buffer/module seam_buffer_mutant/' rtl/face/seam_buffer.sv > rtl/face/seam_buffer_mutant.sv
        edit rtl/face/seam_buffer_mutant.sv "assign write_high = valid_q && second;" "assign write_high = second;"
        edit rtl/face/sgm_face.sv "  seam_buffer u_seam_n (" "  seam_buffer_mutant u_seam_n (" ;;
    m94_reset)
        edit rtl/face/aggregate_row.sv \
            $'      ram_write <= 1\'b0;\n      write_pending <= 1\'b0;' \
            $'      ram_write <= 1\'b0;\n      write_pending <= (DIRECTION == 0) ? 1\'b1 : 1\'b0;' ;;
    m107)
        edit rtl/face/aggregate_row.sv \
            $'      if (phase_hot[READ_PHASE]) begin\n        fetch_proper' \
            $'      if (DIRECTION == 0 || phase_hot[READ_PHASE]) begin\n        fetch_proper' ;;
    m3)
        edit rtl/face/aggregate_row.sv \
            ".enable((phase_hot[LOAD_PHASE] && fetch_proper) || reset)," \
            ".enable((phase_hot[LOAD_PHASE] && fetch_proper) || (DIRECTION < 0 ? 1'b0 : reset))," ;;
    m111)
        edit rtl/face/face_control.sv \
            $'    else if (frame_begin)\n      frame_active <= 1\'b1;\n    else if (issue && next_tag.frame_last)\n      frame_active <= 1\'b0;' \
            $'    else\n      frame_active <= 1\'b1;' ;;
    m112)
        edit rtl/face/face_control.sv \
            $'    if (reset) begin\n      frame_start_q <= 1\'b0;' \
            $'    if (reset) begin\n      frame_start_q <= 1\'b1;' ;;
    drain3)
        edit rtl/top/sgm_top.sv "localparam int DRAIN_CYCLES  = 4;" "localparam int DRAIN_CYCLES  = 3;" ;;
    *)
        echo "hand_mutant: unknown mutant $name"
        exit 2 ;;
esac
echo "hand_mutant: $name applied in $work"
diff -r "$root/rtl" rtl

# Build the bench
echo "hand_mutant: building the bench"
if ! verilator --binary --timing -j 3 -Wno-fatal --Mdir obj --top-module sgm_top_tb \
        rtl/pkg/*.sv rtl/lib/*.sv rtl/face/*.sv rtl/top/*.sv tb/models/*.sv tb/sgm_top_tb.sv \
        -o sgm_top_tb > build.log 2>&1; then
    echo "hand_mutant: FAIL, the bench does not build (see $work/build.log)"
    exit 2
fi

# Run every run from the repository root, where the cases are
cd "$root"
caught=0
for run in "${runs[@]}"; do
    log=$work/$(echo "$run" | tr ' +=' '_..').log
    timeout 120 "$work/obj/sgm_top_tb" +$run +period_ns=1.111 > "$log" 2>&1
    if grep -q '^BENCH PASS' "$log" && ! grep -qE 'BENCH FAIL|Assertion failed|%Error' "$log"; then
        echo "pass   $run"
    else
        caught=$((caught + 1))
        echo "caught $run: $(grep -m1 -E 'BENCH FAIL|Assertion failed|%Error' "$log" || tail -n 1 "$log")"
    fi
done
echo "hand_mutant: $name caught by $caught of ${#runs[@]} runs"
