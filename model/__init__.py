"""Reference model of Gavarnie-EC."""
