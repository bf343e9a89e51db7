# Final revision only

# The final revision needs no setting of its own beyond the shared configuration
