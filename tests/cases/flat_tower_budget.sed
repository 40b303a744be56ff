# SDC copy whose tower inputs arrive 50 ps later than the specification's budget of 400 ps
# file: flat_SS.sdc
# expect: FAIL setup at SS
s|-max 400 \$tower_inputs|-max 450 $tower_inputs|
