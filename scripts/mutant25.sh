#!/bin/bash
# Copies the patched RTL to OUT_DIR and holds one term of the table index step at 1 in the register
# block: "state" is control mutant 25, "auto_increment" is a mutant that is known to differ. "same"
# writes the state term the other way round, a change of text that keeps the meaning.
# usage: mutant25.sh RTL_DIR OUT_DIR [state|auto_increment|same]
set -euo pipefail

rtl_dir=$1
out_dir=$2
term=${3:-state}

original="state == HANDSHAKE_TABLE \&\& table_done \&\& table_auto_increment) begin"
case $term in
  state) mutated="1'b1 \&\& table_done \&\& table_auto_increment) begin" ;;
  auto_increment) mutated="state == HANDSHAKE_TABLE \&\& table_done \&\& 1'b1) begin" ;;
  same) mutated="HANDSHAKE_TABLE == state \&\& table_done \&\& table_auto_increment) begin" ;;
  *) echo "unknown term: $term" >&2; exit 2 ;;
esac

rm -rf "$out_dir"
mkdir -p "$out_dir"
cp "$rtl_dir"/*.sv "$out_dir"/

# the step must change in exactly one line and nowhere else
file=$out_dir/mre_registers.sv
sed -i "s/end else if ($original/end else if ($mutated/" "$file"
changed=$(diff "$rtl_dir/mre_registers.sv" "$file" | grep -c '^>' || true)
if [ "$changed" -ne 1 ] || ! grep -qF "if (${mutated//\\/}" "$file"; then
  echo "mutant not applied to $file" >&2
  exit 1
fi
diff "$rtl_dir/mre_registers.sv" "$file" || true
