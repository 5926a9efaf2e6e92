s/^      intake\[i\]\.stale := true;$/      intake[i].stale := false;/
