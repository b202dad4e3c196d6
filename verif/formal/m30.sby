[tasks]
prove
load_path

[options]
mode prove
multiclock on
load_path: expect fail

[engines]
prove: abc pdr
load_path: abc pdr

[script]
prove: read_rtlil m30.il
load_path: read_rtlil m30_load_path.il
prep -top miter

[files]
prove: build/formal/m30.il
load_path: build/formal/m30_load_path.il
