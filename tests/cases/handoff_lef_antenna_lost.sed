# Drop the antenna figures of in_valid, a connected input
/^  PIN in_valid$/,/^  END in_valid$/{/ANTENNA/d}
