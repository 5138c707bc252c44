"""guimbard-drc reference model"""
