# Bad case for scan_shift.py: a chain-order file that leaves out the last flop of chain 5
$1 == "5" { if (held != "") print held; held = $0; next }
{ print }
