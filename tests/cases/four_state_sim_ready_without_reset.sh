#!/bin/bash
# AXI slave whose ready registers lose their reset
set -eu
output=$1
sed -e "/^      write_ready <= 1'b0;$/d" -e "/^      read_ready  <= 1'b0;$/d" rtl/top/rdo_axi_slave.sv >"$output"
removed=$(( $(wc -l <rtl/top/rdo_axi_slave.sv) - $(wc -l <"$output") ))
echo "removed $removed reset assignments from rdo_axi_slave"
[ "$removed" -eq 2 ]
