[tasks]
prove
stop_rule
loaded_rule

[options]
mode prove
multiclock on
stop_rule: expect fail
loaded_rule: expect fail

[engines]
abc pdr

[script]
prove: read_rtlil m15.il
stop_rule: read_rtlil m15_stop_rule.il
loaded_rule: read_rtlil m15_loaded_rule.il
prep -top miter

[files]
prove: build/formal/m15.il
stop_rule: build/formal/m15_stop_rule.il
loaded_rule: build/formal/m15_loaded_rule.il
