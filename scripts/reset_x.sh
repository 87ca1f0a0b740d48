#!/usr/bin/env bash
# ============================================================================
# reset_x.sh : unknown-state reset run of the top RTL
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
work=${RESET_X_WORK:-$root/build/reset_x}
sram=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram7_256x32.v

mkdir -p "$work"
if [[ ! -f $sram ]]; then
  echo "reset_x: FAIL SRAM model $sram not found" >&2
  exit 1
fi

# RTL copy
# Icarus takes no array parameters, so the copy turns each constant table
# into a constant function of the same words, called with the same index.
rm -rf "$work/rtl"
mkdir -p "$work/rtl"
for file in "$rtl"/*.sv; do
  perl -0777 -pe '
    my @tables;
    s{localparam\s+logic(\s+signed)?\s*\[(\d+):0\]\s*(\w+)\s*\[(\d+)\]\s*=\s*\x27\{(.*?)\};}{
      my ($signed, $msb, $name, $count, $words) = ($1 // "", $2, $3, $4, $5);
      my $width = $msb + 1;
      push @tables, $name;
      "function automatic logic$signed [$msb:0] $name(input int index);\n" .
      "    logic [" . ($width * $count - 1) . ":0] words;\n" .
      "    words = {$words};\n" .
      "    return words[$width * (" . ($count - 1) . " - index) +: $width];\n" .
      "  endfunction"
    }gse;
    for my $name (@tables) {
      s{\b$name\[([^\]]*)\]}{$name($1)}g;
    }
  ' "$file" > "$work/rtl/$(basename "$file")"
done

# SRAM model
# The kit's model ORs the write data into the old word, so a word written
# over an unknown one stays unknown. The copy writes the data alone, and
# leaves out the specify block, which Icarus cannot parse.
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    -e '/^ *specify/,/^ *endspecify/d' "$sram" > "$work/fakeram7_256x32.v"
if ! grep -q 'mem\[addr_in\] <= wd_in;' "$work/fakeram7_256x32.v"; then
  echo "reset_x: FAIL the write statement of $sram has changed" >&2
  exit 1
fi

# Clock gate model
cat > "$work/icg_model.v" <<'EOF'
// ICGx1 model, written by reset_x.sh
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF

# Build and run
started=$SECONDS
iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb \
  "$root/tb/reset_x_tb.sv" "$work"/rtl/*.sv "$work/fakeram7_256x32.v" "$work/icg_model.v" \
  > "$work/build.log" 2>&1 || {
  tail -n 20 "$work/build.log" >&2
  echo "reset_x: FAIL build, see $work/build.log" >&2
  exit 1
}
status=0
vvp -n "$work/reset_x.vvp" > "$work/run.log" 2>&1 || status=$?
grep -v '^warning: ce_in=1' "$work/run.log" || true
echo "reset_x: $((SECONDS - started)) s, RTL from $rtl"

if [[ $status -ne 0 ]] || ! grep -q '^PASS' "$work/run.log"; then
  echo "reset_x: FAIL, see $work/run.log" >&2
  exit 1
fi
