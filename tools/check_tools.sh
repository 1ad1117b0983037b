#!/usr/bin/env bash
# ============================================================================
# check_tools.sh  Fails when an installed tool is missing
# ============================================================================
missing=0
for tool in signoff verilator yosys openroad sta klayout gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing tool: $tool"
    missing=1
  fi
done
exit "$missing"
