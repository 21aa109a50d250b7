read_db $::env(FLOW_DB)
file mkdir $::env(FLOW_OUT)
write_def $::env(FLOW_OUT)/sines_dtm.def
