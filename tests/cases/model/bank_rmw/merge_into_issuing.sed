# expect: invariant "each sample keeps the minimum key" failed
s/if i < queue_count & i != grant then/if i < queue_count then/
s/^    if merge_slot > grant & merge_slot < QUEUE_ENTRIES then$/    if merge_slot = grant then head_hit := false; leaves := true; elsif merge_slot > grant \& merge_slot < QUEUE_ENTRIES then/
