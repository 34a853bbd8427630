#!/usr/bin/env bash
# Tools that the flow and its checks need

status=0
for tool in make signoff gatesyn laypnr poppy eqcheck openroad verilator klayout yosys yosys-abc sby python3; do
  if command -v "$tool" >/dev/null; then
    echo "check_tools: $tool found"
  else
    echo "check_tools: $tool missing"
    status=1
  fi
done
exit $status
