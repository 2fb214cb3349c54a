# nothing to add ahead of the global route
