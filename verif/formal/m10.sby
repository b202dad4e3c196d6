[tasks]
prove
past_hec

[options]
prove: depth 6
past_hec: depth 60
mode prove
multiclock on
past_hec: expect fail

[engines]
prove: smtbmc yices
past_hec: smtbmc yices

[script]
prove: read_rtlil m10.il
past_hec: read_rtlil m10_past_hec.il
prep -top miter

[files]
prove: build/formal/m10.il
past_hec: build/formal/m10_past_hec.il
