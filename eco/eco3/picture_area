365 55 410 115
