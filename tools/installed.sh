#!/bin/bash
# programs that the build, the own checks and sign-off call
missing=0
for tool in signoff gatesyn laypnr eqcheck poppy openroad verilator rumur; do
  if ! command -v $tool > /dev/null; then
    echo "$tool is not installed"
    missing=1
  fi
done
exit $missing
