stand-in for the input check of make layout-tables, not a real file of its kind
