#!/bin/bash
# equiv.sh TOP WORK_DIR FILE_LIST NETLIST [HINTS_DIR]
set -euo pipefail

top=$1
file_list=$3
netlist=$4
hints=${5:-}
threads=${THREADS:-8}

# eqcheck refuses paths through a link and inputs in its own folder
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work/in"

# reference from the RTL, without the scan outputs that stitching rewires
libraries=()
for library in $LIBERTY_FILES; do
  libraries+=(--lib "$library")
done
gatesyn ref --top "$top" "${libraries[@]}" -o "$work/in/ref.v" --findings "$work/in/findings.txt" \
  --remove-port scan_out $(cat "$file_list") > "$work/ref.log" 2>&1

# the netlist with scan_out turned into an inner wire
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
end = text.index(');')
header = re.sub(r'\bscan_out,\s*', '', text[:end], count=1)
text = header + text[end:]
text = re.sub(r'^(\s*)output(\s+\[[^\]]*\])?\s+scan_out;', r'\1wire\2 scan_out;', text, count=1, flags=re.M)
open(sys.argv[2], 'w').write(text)
PYTHON

hint_list=""
if [ -n "$hints" ] && [ -d "$hints" ]; then
  cp -r "$hints" "$work/in/hints"
  hint_list="'in/hints'"
fi

# an x, undriven net or full_case in the RTL lets the netlist take any value there
golden_x=free
if awk '{print $1}' "$work/in/findings.txt" | grep -qx -e x -e undriven -e full_case -e parallel_case; then
  golden_x=dont_care
fi

liberty=$(for library in $LIBERTY_FILES; do printf "'%s', " "$library"; done)
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@HINTS@|$hint_list|" -e "s|@THREADS@|$threads|" "$(dirname "$0")/equiv.yaml" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log || tail -5 run.log
exit $status
