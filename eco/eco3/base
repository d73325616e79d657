eco2
