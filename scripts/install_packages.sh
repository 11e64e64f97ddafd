#!/usr/bin/env bash
# ============================================================================
# install_packages.sh   Debian packages the project's own checks use
# ============================================================================
set -euo pipefail

packages="make python3 tcl rumur"
missing=""
for package in $packages; do
    if ! dpkg -s "$package" >/dev/null 2>&1; then
        missing="$missing $package"
    fi
done

if [ -n "$missing" ]; then
    apt-get update -q
    DEBIAN_FRONTEND=noninteractive apt-get install -y -q $missing
fi
