#!/usr/bin/env bash
# the design tools come with the machine and cannot be installed by the project
status=0
for tool in signoff gatesyn laypnr eqcheck poppy verilator openroad sta yosys klayout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing tool: $tool"
    status=1
  fi
done
if [ ! -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" ]; then
  echo "missing the ASAP7 platform of the flow"
  status=1
fi
exit $status
