# Routing trial fault: every wire of one block input but its first segment removed
/^    - block_in_valid (/,/;$/ {
  s/^      NEW .*;$/      ;/
  /^      NEW /d
}
