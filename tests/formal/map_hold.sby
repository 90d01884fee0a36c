[options]
mode prove
depth 4
timeout 900

[engines]
smtbmc yices

[script]
read_rtlil map_hold.il
prep -top map_hold

[files]
map_hold.il
