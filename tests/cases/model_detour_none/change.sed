s/^    detour := !shown_detour \& held \& chosen != 0 \& waiting \& spare \& !no_detour;$/    detour := false;/
