# Fast Liberty with a setup arc moved
# file: tau_top_fast.lib
# expect: timing fast FAIL +tower_valid +setup rise
/^    pin("tower_valid") {$/,/^    }$/{
/setup_rising/,/}/s/values("[^"]*")/values("100.00000")/
}
