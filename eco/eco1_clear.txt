u_ts_sync/group_suffix\[35\]$_DFF_P_/D
u_ts_sync/group_suffix\[38\]$_DFF_P_/D
u_ts_sync/timestamp\[41\]$_DFF_P_/D
