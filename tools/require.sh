#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# require.sh    Fail unless the flow's tools are installed
# ------------------------------------------------------------------------------

set -euo pipefail

for tool in gatesyn laypnr eqcheck poppy; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
done
