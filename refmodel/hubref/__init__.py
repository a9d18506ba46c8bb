# Hub reference model
