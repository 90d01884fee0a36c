[options]
mode prove
depth 3
timeout 900

[engines]
smtbmc yices

[script]
read_rtlil window_pair.il
prep -top window_pair

[files]
window_pair.il
