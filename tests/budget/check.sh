#!/bin/sh
# Checks of flow/lane/budget_arcs.py on a small made-up lane: the budget arcs come out as the lane
# SDC's budgets say, and the script fails on an SDC line it cannot parse and on a port with no budget.
set -eu
script=${BUDGET_ARCS:-flow/lane/budget_arcs.py}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cat > "$work/arcs.txt" <<'ARCS'
# made-up measured arcs (ps, fF)
setup_rising ctl_op[0] rise -180.0
hold_rising ctl_op[0] rise 210.0
setup_rising scan_en rise 50.0
rising_edge xbo_data[0] rise 1.0 400.0 390.0
rising_edge xbo_data[0] rise 2.0 650.0 640.0
clock_tree vclk 260.0 300.0 280.0 10
ARCS
cat > "$work/lane.sdc" <<'SDC'
create_clock -name vclk -period 1000 [get_ports vclk]
set_clock_uncertainty -setup 30 [get_clocks vclk]
set_clock_uncertainty -hold 8 [get_clocks vclk]
set_case_analysis 0 [get_ports scan_en]
set control_inputs [get_ports {rst_n ctl_*}]
set_input_delay {*}$vclk_edge -max 600 $control_inputs
set_input_delay {*}$vclk_edge -min 20 $control_inputs
set_output_delay {*}$vclk_edge -max 700 [get_ports {xbo_data[*]}]
set_output_delay {*}$vclk_edge -min 0 [get_ports {xbo_data[*]}]
SDC
printf 'set_timing_derate -early 0.95 -cell_delay\nset_timing_derate -late 1.1 -cell_delay\n' > "$work/top.sdc"
python3 "$script" "$work/arcs.txt" "$work/lane.sdc" "$work/out.txt" --outputs budget --top-sdc "$work/top.sdc"
# setup 1000 - 30 - 280 - 600 = 90; hold 280 + 20 - 8 = 292; output max(400, (280 + 1000 - 30 - 700) / 1.1
# = 500) and the larger measured value 650 kept; scan_en held by case analysis keeps its measured arc
for line in 'setup_rising ctl_op[0] rise 90.0000' 'hold_rising ctl_op[0] rise 292.0000' \
    'setup_rising scan_en rise 50.0' 'rising_edge xbo_data[0] rise 1.0 500.0000 390.0000' \
    'rising_edge xbo_data[0] rise 2.0 650.0000 640.0000'; do
    grep -qxF "$line" "$work/out.txt" || { echo "budget check: missing '$line'"; cat "$work/out.txt"; exit 1; }
done
python3 "$script" "$work/arcs.txt" "$work/lane.sdc" "$work/fast.txt" --outputs measured --top-sdc "$work/top.sdc"
grep -qxF 'rising_edge xbo_data[0] rise 1.0 400.0000 390.0000' "$work/fast.txt" || { echo "budget check: measured output changed"; exit 1; }
# an SDC line that the script cannot read must fail it
sed 's/-max 600 \$control_inputs/-max 600 -add_delay $control_inputs/' "$work/lane.sdc" > "$work/bad.sdc"
if python3 "$script" "$work/arcs.txt" "$work/bad.sdc" "$work/bad.txt" --outputs budget --top-sdc "$work/top.sdc" 2>/dev/null; then
    echo "budget check: an unparsed SDC line passed"; exit 1
fi
# a measured port without a budget must fail it
grep -v 'xbo_data' "$work/lane.sdc" > "$work/missing.sdc"
if python3 "$script" "$work/arcs.txt" "$work/missing.sdc" "$work/missing.txt" --outputs budget --top-sdc "$work/top.sdc" 2>/dev/null; then
    echo "budget check: a port without a budget passed"; exit 1
fi
echo "budget check: PASS"
