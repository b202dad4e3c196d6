[tasks]
prove
loaded_rule
raw_data
cut_data

[options]
~cut_data: mode prove
~cut_data: multiclock on
cut_data: mode bmc
cut_data: depth 20
cut_data: expect fail
prove: depth 8
loaded_rule: depth 40
loaded_rule: expect fail
raw_data: depth 40
raw_data: expect fail

[engines]
smtbmc yices

[script]
prove: read_rtlil m24.il
loaded_rule: read_rtlil m24_loaded_rule.il
raw_data: read_rtlil m24_raw_data.il
cut_data: read_rtlil m24_cut_data.il
prep -top miter

[files]
prove: build/formal/m24.il
loaded_rule: build/formal/m24_loaded_rule.il
raw_data: build/formal/m24_raw_data.il
cut_data: build/formal/m24_cut_data.il
