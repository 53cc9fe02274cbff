# A stepper whose rotate_shift moves to zero for one cycle in the middle of a rotation: the
# bench's rotate_shift_held assertion must fail on it.
s/rotate_shift   <= entry_pending ? entry_shift : record_shift;/rotate_shift   <= (cycle == 5'(CYCLE_TARGET + 3)) ? 4'd0 : entry_pending ? entry_shift : record_shift;/
