# Two femtofarads more on every net of the top in mode shift, in one session only
set_load 2 [get_nets *]
