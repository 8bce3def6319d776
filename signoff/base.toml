# Base revision: the reference layout, with no settings of its own
