# Drop the reason of the reset inputs' bound
/^# Both resets are asserted asynchronously/,/^# Their paths to the synchronizers/d
