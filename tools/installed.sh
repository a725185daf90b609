#!/usr/bin/env bash
# ============================================================================
# installed.sh : presence and versions of the implementation tools
# ============================================================================

# The tools come with the machine image, not from a package archive, so CI
# can only check for them.
set -u

missing=()
for tool in gatesyn laypnr eqcheck signoff openroad verilator; do
    if ! command -v "$tool" > /dev/null; then
        missing+=("$tool")
    fi
done
if [[ ! -d ${FLOW_HOME:-}/platforms/asap7/lib/NLDM ]]; then
    missing+=("the ASAP7 platform (FLOW_HOME=${FLOW_HOME:-unset})")
fi

if ((${#missing[@]})); then
    echo "installed.sh: missing: ${missing[*]}" >&2
    echo "installed.sh: these are expected in /usr/local/bin and /opt on the build machine; tools/README.rst gives the versions" >&2
    exit 1
fi

echo "gatesyn   $(gatesyn --version 2>&1 | head -n 1)"
echo "laypnr    $(laypnr -version 2>&1 | head -n 1)"
echo "eqcheck   $(eqcheck --version 2>&1 | head -n 1)"
echo "signoff   $(signoff --version 2>&1 | head -n 1)"
echo "openroad  $(openroad -version 2>&1 | head -n 1)"
