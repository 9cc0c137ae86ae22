u_ts_sync/group_suffix\[35\]$_DFF_P_
u_ts_sync/group_suffix\[38\]$_DFF_P_
