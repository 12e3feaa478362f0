# The tree builder balances each tap's tree alone, so the taps are evened out together here.
repair_clock_tree -max_skew $::CTS_MAX_SKEW -judge_by skew -no_timing
