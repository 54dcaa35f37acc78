#!/usr/bin/env bash
# Fails when a program that the flow or the checks call is missing.
status=0
for program in gatesyn laypnr poppy eqcheck signoff openroad sta klayout verilator; do
  if ! command -v "$program" >/dev/null 2>&1; then
    echo "missing program: $program"
    status=1
  fi
done
exit $status
