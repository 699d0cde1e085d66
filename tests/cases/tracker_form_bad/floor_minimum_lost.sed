# Bad input of make check-tracker-form-bad: the present tracker with the
# floor's minimum step taken out of its addition
s/floor_step\[0\] | floor_rise_one/floor_step[0]/
