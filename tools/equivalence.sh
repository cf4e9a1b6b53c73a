#!/bin/sh
set -eu
top=$1
netlist=$2
stages=$3
folder=$4
clocks=$5
resets=$6
shift 6
tools=$(dirname "$(realpath "$0")")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# WORK FOLDER
# eqcheck refuses a path through a symbolic link and inputs beside the job, so it runs in the real folder with its
# inputs one level down.
folder=$(realpath -m "$folder")
rm -rf "$folder"
mkdir -p "$folder/in"
cp -r "$stages" "$folder/in/stages"

# LIBRARIES
liberty=""
library_options=""
for library in \
    sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
do
    name=$(basename "$library")
    cp "$kit/$library" "$folder/in/$name"
    liberty="$liberty${liberty:+, }'in/$name'"
    library_options="$library_options --lib $folder/in/$name"
done

# REFERENCE
# The scan outputs are stitched after synthesis, so they leave both sides of the comparison.
"${GATESYN:-gatesyn}" ref --top "$top" $library_options --remove-port scan_out \
    --findings "$folder/in/findings.txt" -o "$folder/in/reference.v" "$@"
python3 "$tools/remove_port.py" scan_out <"$netlist" >"$folder/in/netlist.v"

# JOB
# An x that the reference holds (a read past the end of an array, say) may take any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$folder/in/findings.txt"; then
    golden_x=dont_care
fi
clock_list=$(printf "'%s', " $clocks | sed 's/, $//')
reset_list=$(printf "%s: 0, " $resets | sed 's/, $//')
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|$liberty|" -e "s|@CLOCKS@|$clock_list|" \
    -e "s|@RESETS@|$reset_list|" -e "s|@GOLDEN_X@|$golden_x|" \
    "$tools/equivalence.yaml" >"$folder/job.yaml"
cd "$folder"
"${EQCHECK:-eqcheck}" --config job.yaml
