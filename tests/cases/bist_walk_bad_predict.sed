/bist_flags_expected |= macro_flags(m);/d
