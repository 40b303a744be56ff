# Slow Liberty with an output turned input
# file: tau_top_slow.lib
# expect: cand_last is input in the slow Liberty and OUTPUT in the database
/^    pin("cand_last") {$/,/^    }$/s/direction : output;/direction : input;/
