#!/usr/bin/env bash
# Tool installation for CI and a fresh machine
set -euo pipefail

# check the tools that the machine image provides
missing=0
for tool in signoff yosys openroad sta verilator iverilog klayout python3 make; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "install_tools: $tool is not on PATH"
    missing=1
  fi
done
if [ ! -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" ]; then
  echo "install_tools: OpenROAD-flow-scripts with the asap7 platform is missing"
  missing=1
fi

# install the Debian packages that the scripts call
packages=""
command -v rsync >/dev/null 2>&1 || packages="$packages rsync"
command -v bc >/dev/null 2>&1 || packages="$packages bc"
if [ -n "$packages" ]; then
  echo "install_tools: installing$packages"
  apt-get update -q
  DEBIAN_FRONTEND=noninteractive apt-get install -y -q $packages
fi

# check the Python modules of the model
python3 -c "import numpy" || { echo "install_tools: numpy missing for python3"; missing=1; }

if [ "$missing" -ne 0 ]; then
  echo "install_tools: required tools are missing"
  exit 1
fi
echo "install_tools: all tools present"
