# TAG TRACKER ARRAYS
# The tag tracker's two-entry arrays become flip-flops word by word before
# the coarse memory passes, which would join both entries into one word of
# twice the width and rename the second entry's registers. The renamed
# registers then found no partner in the RTL comparison (run r03).
select -assert-min 1 tld_tag_tracker*
memory_collect tld_tag_tracker*
memory_map tld_tag_tracker*
