#!/bin/bash
# Derive stage with the last-position context base moved from 279 to 250
set -eu
output=$1
sed "s/^\(  localparam logic \[8:0\] LASTY = \)9'd279;\$/\19'd250;/" rtl/lane/rdo_ctx_derive.sv >"$output"
changed=$(diff rtl/lane/rdo_ctx_derive.sv "$output" | grep -c '^>' || true)
echo "changed $changed line of rdo_ctx_derive: LASTY = 9'd250"
[ "$changed" -eq 1 ]
