# A line that requests at allocation no longer waits for its GNT
s/next_grant_wait = !alloc_wait && alloc_kind != PUSH;/next_grant_wait = 1'b0 \&\& alloc_kind != PUSH;/
