#!/usr/bin/env bash
# =============================================================================
# install_deps.sh : install the tools the project needs
# =============================================================================
set -euo pipefail

# Installed with the machine image
required_tools=(signoff verilator yosys openroad iverilog klayout python3 tclsh)
for tool in "${required_tools[@]}"; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "install_deps: $tool is not on PATH, and no Debian package provides the required version" >&2
    exit 1
  fi
done

# Debian packages, rumur only for the protocol models
packages=()
if [ "${1:-}" = "--model" ]; then
  command -v rumur >/dev/null 2>&1 || packages+=(rumur)
fi
if [ ${#packages[@]} -gt 0 ]; then
  export DEBIAN_FRONTEND=noninteractive
  apt-get update -qq
  apt-get install -y -qq "${packages[@]}"
fi

echo "install_deps: all tools present"
