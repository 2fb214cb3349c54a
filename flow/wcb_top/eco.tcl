# nothing to edit ahead of the routed repair
