# A divider whose digit 15 is never taken: equiv_divider.sh must fail on it.
s/take\[m\] = fits\[m\] & ((m == 15) | ~fits\[(m + 1) % 16\]);/take[m] = fits[m] \& ((m == 14) | ~fits[(m + 1) % 16]);/
