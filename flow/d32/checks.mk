# the project's own checks on the derivative's layouts
