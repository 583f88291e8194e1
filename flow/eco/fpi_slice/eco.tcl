add_keepouts
