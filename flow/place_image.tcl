read_db $::env(QFM_RESULTS)/3_place.odb
write_def $::env(QFM_RESULTS)/3_place.def
