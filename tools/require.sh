#!/bin/bash
# Fails when a tool that the build calls is not installed.
status=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator klayout; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
