# Bad input for the wrap check: the pulse scheduler compares a queued pulse time with the count
# as plain numbers, so a time just short of 2^26 is not due once the count has wrapped.
s/assign due = (oldest_state == LATE) || (oldest_state == SCHEDULED \&\& 26'(now - oldest_launch) < 26'h200_0000);/assign due = (oldest_state == LATE) || (oldest_state == SCHEDULED \&\& now >= oldest_launch);/
